# METAL FIX AT THE ARM'S WEST END
# The fixed top's DEF with the taken spares and the nets that the fix touched highlighted, over the
# west end of the arm where they stand.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(FIX_DEF)

proc names_in {file} {
  set handle [open $file]
  set names [lmap line [split [string trim [read $handle]] \n] {lindex $line 0}]
  close $handle
  return $names
}

set cells 0
foreach name [names_in $::env(TAKEN_SPARES)] {
  incr cells [select -type Inst -name $name -highlight 0]
}
# Bus brackets become wildcards, since the DEF escapes them and the selection takes patterns.
set nets 0
foreach name [names_in $::env(TOUCHED_NETS)] {
  if {![string match spare_*_tie_* $name]} {
    if {[select -type Net -name [string map {\\ {} [ * ] *} $name] -highlight 1] > 0} {
      incr nets
    }
  }
}
if {$cells == 0 || $nets == 0} {
  error "picture_fix: $cells taken spares and $nets fix nets to mark"
}

gui::fit
save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "picture_fix: $::env(PICTURE) was not written"
}
puts "picture_fix: $cells taken spares and $nets fix nets marked in $::env(PICTURE)"
