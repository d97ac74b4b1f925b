# PLAN UTILIZATION
# Utilization is the standard-cell area over the rows' area. Rows stop at the keep-outs of the
# macros, so the rows' area is the core less the macros and their halos. At the top, the arm
# alone counts: the rows between the north and the south partitions, and the cells that stand on
# them. Port buffers in the margins count toward neither.
proc arm_band {} {
  set block [ord::get_db_block]
  set y0 ""
  set y1 ""
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $middle && ($y0 eq "" || [$box yMax] > $y0)} {
      set y0 [$box yMax]
    }
    if {[$box yMin] >= $middle && ($y1 eq "" || [$box yMin] < $y1)} {
      set y1 [$box yMin]
    }
  }
  if {$y0 eq "" || $y1 eq ""} {
    utl::error FLW 51 "no arm between the partitions: the north and south rows of partitions are missing"
  }
  return [list $y0 $y1]
}

proc plan_utilization {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  if {[info exists ::env(PARTITION_MASTER)]} {
    lassign [arm_band] y0 y1
  } else {
    set core [$block getCoreArea]
    set y0 [$core yMin]
    set y1 [$core yMax]
  }
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set free_area [expr {$free_area + [$box dx] * [$box dy] / $dbu / $dbu}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set y [[$inst getBBox] yCenter]
    if {$y > $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {$free_area <= 0} {
    utl::error FLW 52 "no rows to take the utilization over"
  }
  return [list $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
}
