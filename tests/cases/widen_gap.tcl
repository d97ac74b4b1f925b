read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EAST COLUMN MOVED OUT
# The east partitions move east by whole TopMetal1 pitches and the die grows with them, so that only
# the gap between the columns changes.
set shift [expr {18 * [[[[ord::get_db] getTech] findLayer TopMetal1] getPitch]}]
set die [$block getDieArea]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > [$die xCenter]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {$moved != 2} {
  error "widen_gap: $moved east partitions, two expected"
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
write_db $::env(OUTPUT_DB)
puts "widen_gap: east partitions moved [expr {$shift / double($dbu)}] um east"
