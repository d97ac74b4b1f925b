# SPINE
proc spine_bounds {} {
  set block [ord::get_db_block]
  set x0 ""
  set x1 ""
  set middle [expr {[[$block getDieArea] xCenter]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $middle && ($x0 eq "" || [$box xMax] > $x0)} {
      set x0 [$box xMax]
    }
    if {[$box xMin] >= $middle && ($x1 eq "" || [$box xMin] < $x1)} {
      set x1 [$box xMin]
    }
  }
  return [list $x0 $x1]
}

proc spine_free_tracks {layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [spine_bounds] spine_x0 spine_x1

  # x spans of supply shapes on each layer
  array set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$sbox getTechLayer] getName]]
        }
        if {[$sbox xMax] < $spine_x0 || [$sbox xMin] > $spine_x1} {
          continue
        }
        foreach name $shape_layers {
          lappend spans($name) [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }

  set result {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set total 0
    set free 0
    foreach x [[$block findTrackGrid $layer] getGridX] {
      if {$x - $keep < $spine_x0 || $x + $keep > $spine_x1} {
        continue
      }
      incr total
      set open 1
      if {[info exists spans($name)]} {
        foreach span $spans($name) {
          if {$x + $keep > [lindex $span 0] && $x - $keep < [lindex $span 1]} {
            set open 0
            break
          }
        }
      }
      incr free $open
    }
    lappend result $name $total $free
  }
  return $result
}

set spine_free 0
foreach {name total free} [spine_free_tracks {Metal2 Metal4 TopMetal1}] {
  utl::info FLW 70 [format "spine %-9s %4d tracks, %4d free of supply wiring" $name $total $free]
  incr spine_free $free
}
set spine_share [expr {double($::env(SPINE_WIRES)) / $spine_free}]
utl::info FLW 71 [format "spine: %d planned crossing wires on %d free tracks, %.0f%%" $::env(SPINE_WIRES) $spine_free [expr {100 * $spine_share}]]
if {$spine_share > $::env(SPINE_TRACK_SHARE)} {
  utl::error FLW 72 "spine crossing wires take more than [expr {100 * $::env(SPINE_TRACK_SHARE)}]% of its free tracks"
}
