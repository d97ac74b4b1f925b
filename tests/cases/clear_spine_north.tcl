read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# SPINE ABOVE THE ARM
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 4} {
  error "clear_spine_north: [llength $partitions] partitions, four expected"
}
set by_x [lsort -integer -index 0 $partitions]
set by_y [lsort -integer -index 1 $partitions]
set x0 [expr {max([lindex $by_x 0 2], [lindex $by_x 1 2])}]
set x1 [expr {min([lindex $by_x 2 0], [lindex $by_x 3 0])}]
set y0 [expr {min([lindex $by_y 2 1], [lindex $by_y 3 1])}]
set y1 [lindex [lsort -integer -index 3 $partitions] end 3]

# CLEAR
set cleared {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
    lappend cleared $inst
  }
}
foreach inst $cleared {
  odb::dbInst_destroy $inst
}
write_db $::env(OUTPUT_DB)
puts "clear_spine_north: [llength $cleared] cells taken out of x $x0 to $x1, y $y0 to $y1 (database units)"
