# PLAN UTILIZATION
# The top is told apart by its margin. Its free area is the die less the margin and the
# partitions, that is the spine and arm.
proc plan_utilization {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set keepout_area 0.0
  if {[info exists ::env(MARGIN)]} {
    set die [$block getDieArea]
    set margin $::env(MARGIN)
    set free_area [expr {([$die dx] / $dbu - 2 * $margin) * ([$die dy] / $dbu - 2 * $margin)}]
  } else {
    set core [$block getCoreArea]
    set free_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      if {[info exists ::env(MARGIN)]} {
        set keepout_area [expr {$keepout_area + [$box dx] * [$box dy] / $dbu / $dbu}]
      } else {
        set core [$block getCoreArea]
        set halo_x [expr {$::env(HALO_INNER_SIDE) * $dbu}]
        set halo_y [expr {$::env(HALO_PIN_SIDE) * $dbu}]
        set x0 [expr {max([$core xMin], [$box xMin] - $halo_x)}]
        set x1 [expr {min([$core xMax], [$box xMax] + $halo_x)}]
        set y0 [expr {max([$core yMin], [$box yMin] - $halo_y)}]
        set y1 [expr {min([$core yMax], [$box yMax] + $halo_y)}]
        set keepout_area [expr {$keepout_area + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
      }
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set free_area [expr {$free_area - $keepout_area}]
  return [list $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
}
