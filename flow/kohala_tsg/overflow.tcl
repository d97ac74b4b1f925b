# ARM EDGES
source $::env(FLOW_DIR)/kohala_tsg/spine_tracks.tcl
lassign [spine_bounds] spine_x0 spine_x1
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [$box yMin] [$box yMax]
  }
}
set edges [lsort -integer -unique $edges]
set arm_y0 [lindex $edges 1]
set arm_y1 [lindex $edges 2]

# nets whose route guides cross each edge inside the spine
set vertical {Metal2 Metal4 TopMetal1}
foreach {edge y} [list north $arm_y1 south $arm_y0] {
  set crossing {}
  set handle [open $stage_dir/groute.guide]
  set net ""
  while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
      set net $line
    } elseif {[llength $fields] == 5} {
      lassign $fields x0 y0 x1 y1 layer
      if {$layer in $vertical && $y0 < $y && $y1 > $y && $x1 > $spine_x0 && $x0 < $spine_x1} {
        dict set crossing $net 1
      }
    }
  }
  close $handle
  set count [dict size $crossing]
  utl::info FLW 73 [format "arm %s edge: %d nets cross in the spine, %.0f%% of its %d free tracks" \
    $edge $count [expr {100.0 * $count / $spine_free}] $spine_free]
}

# congestion report entries within one gcell of either edge
set handle [open $stage_dir/congestion.rpt]
set entries 0
set overflow 0
set spine_overflow 0
set gcell [expr {7.2 * $dbu}]
while {[gets $handle line] >= 0} {
  if {[regexp {usage:(\d+) congestion:(\d+)} $line -> usage excess]} {
    set pending $excess
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set x0 [expr {$x0 * $dbu}]
    set x1 [expr {$x1 * $dbu}]
    set y0 [expr {$y0 * $dbu}]
    set y1 [expr {$y1 * $dbu}]
    foreach y [list $arm_y0 $arm_y1] {
      if {$y0 < $y + $gcell && $y1 > $y - $gcell} {
        incr entries
        incr overflow $pending
        if {$x1 > $spine_x0 && $x0 < $spine_x1} {
          incr spine_overflow $pending
        }
        break
      }
    }
  }
}
close $handle
utl::info FLW 74 "arm edges: $entries congested gcells, overflow $overflow tracks, $spine_overflow of them in the spine"
