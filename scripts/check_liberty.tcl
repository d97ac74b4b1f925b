foreach name {STEP SDC TABLE WRAPPER} {
  if {![info exists ::env($name)]} {
    utl::error CHK 40 "liberty check: $name is not set"
  }
}
foreach file [concat $::env(SDC) [expr {$::env(STEP) eq "model" ? [list $::env(TABLE) $::env(WRAPPER)] : {}}]] {
  if {![file exists $file]} {
    utl::error CHK 41 "liberty check: missing input $file"
  }
}

# PORT CHECKS
# The worst slack of each kind of check at each data port: setup and hold at an input, late and early
# output at an output. Path-delay ends inside the design that no clock captures (a reset's bound at a
# multiplexer input that case analysis cuts off) have no arc in a timing view, so they are counted apart.
proc port_checks {} {
  global unclocked
  set unclocked 0
  set checks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_property $port is_clock]} {
      continue
    }
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        set kind [dict get {max setup min hold} $side]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        set kind [dict get {max late min early} $side]
      }
      set worst ""
      foreach end $ends {
        if {[get_property $end endpoint_clock] eq ""} {
          incr unclocked
          continue
        }
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        dict set checks "[get_full_name $port] $kind" $worst
      }
    }
  }
  return $checks
}

if {$::env(STEP) eq "layout"} {

  # ROUTED DESIGN
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set design [$block getName]

  # A wrapper with the design's ports and one instance of its timing view, for the model step.
  set widths {}
  set directions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit -1
    }
    dict set directions $base [string tolower [$bterm getIoType]]
    if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
      dict set widths $base $bit
    }
  }
  set handle [open $::env(WRAPPER) w]
  puts $handle "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
  dict for {base msb} $widths {
    puts $handle "  [dict get $directions $base] [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$base;"
  }
  puts $handle "  $design u_$design ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
  puts $handle "endmodule"
  close $handle

  set checks [port_checks]
  set handle [open $::env(TABLE) w]
  dict for {key slack} $checks {
    puts $handle "$key $slack"
  }
  close $handle
  utl::info CHK 42 "liberty check: [dict size $checks] port checks of the routed $design, $unclocked unclocked path-delay ends apart"
  exit 0
}

# TIMING VIEW IN THE WRAPPER
foreach lib [concat $::env(CELL_LIBS) $::env(LIBERTY)] {
  read_liberty $lib
}
read_verilog $::env(WRAPPER)
set wrapper [lindex [split [file tail $::env(WRAPPER)] .] 0]
link_design $wrapper
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set checks [port_checks]

# COMPARISON
set layout {}
set handle [open $::env(TABLE) r]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    utl::error CHK 43 "liberty check: can't read '$line' in $::env(TABLE)"
  }
  dict set layout "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $handle

set tolerance $::env(TOLERANCE)
set misses {}
set largest 0.0
set largest_key ""
foreach key [lsort -dictionary -unique [concat [dict keys $layout] [dict keys $checks]]] {
  if {![dict exists $checks $key]} {
    lappend misses "$key: [dict get $layout $key] ns in the layout, no arc in the view"
    continue
  }
  if {![dict exists $layout $key]} {
    lappend misses "$key: [dict get $checks $key] ns by the view, no path in the layout"
    continue
  }
  set difference [expr {[dict get $checks $key] - [dict get $layout $key]}]
  if {abs($difference) > $largest} {
    set largest [expr {abs($difference)}]
    set largest_key $key
  }
  if {abs($difference) > $tolerance} {
    lappend misses [format "%s: slack %.4f ns in the layout, %.4f ns by the view, %+.4f ns" $key \
      [dict get $layout $key] [dict get $checks $key] $difference]
  }
}

puts [format "liberty check: %d port checks, largest difference %.4f ns (%s), tolerance %.4f ns" \
  [dict size $layout] $largest $largest_key $tolerance]
foreach miss [lrange $misses 0 9] {
  utl::warn CHK 44 "liberty check: $miss"
}
if {[llength $misses]} {
  utl::error CHK 45 "liberty check: [llength $misses] port checks of [file tail $::env(LIBERTY)] disagree with the layout"
}
puts "liberty check: [file tail $::env(LIBERTY)] agrees with the layout at every port"
