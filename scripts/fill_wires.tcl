# INPUTS
foreach file [list $::env(DATABASE) $::env(FILL_LIST) $::env(RCX_RULES)] {
  if {![file exists $file]} {
    utl::error CHK 60 "fill extraction: missing input $file"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Use and terminal count of each net
set nets [open $::env(OUT)/${level}_nets.tsv w]
foreach net [$block getNets] {
  puts $nets [join [list [$net getName] [$net getSigType] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]] \t]
}
close $nets

# WITHOUT FILL
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/${level}_unfilled.spef

# FILL AS A GROUNDED NET
# Fill is left floating on the chip. Counting it as ground puts the whole of each wire's capacitance to
# a filler on that wire, which is the larger of the two figures.
set fill_name fill_ground
if {[$block findNet $fill_name] ne "NULL"} {
  utl::error CHK 61 "fill extraction: $level already has a net $fill_name"
}
set fill [odb::dbNet_create $block $fill_name]
$fill setSpecial
$fill setSigType GROUND
set wire [odb::dbSWire_create $fill ROUTED]
set die [$block getDieArea]

set list [open $::env(FILL_LIST)]
set line_number 0
while {[gets $list line] >= 0} {
  incr line_number
  set numbers [lmap value [lrange $line 1 end] { string is double -strict $value }]
  if {[llength $line] != 5 || 0 in $numbers} {
    utl::error CHK 61 "fill extraction: $::env(FILL_LIST) line $line_number is not LAYER X1 Y1 X2 Y2: $line"
  }
  set name [lindex $line 0]
  if {![info exists layers($name)]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      utl::error CHK 61 "fill extraction: $::env(FILL_LIST) line $line_number names no routing layer: $line"
    }
    set layers($name) $layer
    set count($name) 0
  }
  lassign [lmap value [lrange $line 1 end] { expr {round($value * $dbu)} }] x1 y1 x2 y2
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax] || $x1 >= $x2 || $y1 >= $y2} {
    utl::error CHK 61 "fill extraction: $::env(FILL_LIST) line $line_number is not a rectangle inside the die of $level: $line"
  }
  odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 FILLWIRE
  incr count($name)
}
close $list
if {$line_number == 0} {
  utl::error CHK 62 "fill extraction: $::env(FILL_LIST) lists no fill"
}
foreach name [lsort [array names count]] {
  puts "fill extraction: $level $name $count($name) fill shapes"
}

# WITH FILL
# The extraction stops on metal that touches another net's. Fill that touches a routed wire belongs
# to another layout.
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  utl::error CHK 62 "fill extraction: $level can't be extracted with its fill, which must then come from another layout: $message"
}
write_spef $::env(OUT)/${level}_filled.spef
puts "fill extraction: $level extracted with and without $line_number fill shapes"
