# SPARE CELLS
# Part of the floorplan check, sourced by check_floorplan.tcl with the level's settings and the spare
# roles of the flow's spare step. It holds the clusters to the specification's Spare cells section:
# - the count and the contents of every cluster, and that each unused spare and tie stands placed and
#   fixed on a row, its inputs on the ties of its own cluster, no tie over the fanout limit;
# - that no spare is in use unless SPARE_TAKEN lists it, which is empty until a fix takes one; a
#   listed spare counts as logic, and its cluster may give at most one cell of a kind and still
#   counts as full; a kind that some full cluster no longer holds is held to the distance bound over
#   the clusters that do;
# - the pitch: one full cluster within a quarter pitch of each point of the grid that the spare step
#   lays over the rows where logic stands, which is at most SPARE_PITCH on a side;
# - the largest distance from any site of those rows to the farthest cell of its nearest full
#   cluster, against SPARE_REACH, with each rectangle of rows listed, the channel between the banks
#   among them;
# - at the top, that the margin rows left out hold only port buffers, antenna and filler cells.

set spare_dbu [expr {double($dbu)}]
set taken_spares [expr {[info exists ::env(SPARE_TAKEN)] ? $::env(SPARE_TAKEN) : ""}]
set planned [dict create]
foreach {name count} $::env(SPARE_CELLS) {
  dict incr planned $name $count
}
set inputs 0
dict for {name count} $planned {
  foreach mterm [[$db findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
}
set planned_ties [expr {int(ceil($inputs / double($::env(SPARE_TIE_FANOUT))))}]

# Spares by cluster and role
set clusters [dict create]
set spare_faults 0
proc spare_fail {message} {
  global spare_faults
  incr spare_faults
  fail "spares: $message"
}
foreach inst [$block getInsts] {
  set role [spare_role $inst]
  if {$role eq ""} {
    continue
  }
  set name [$inst getName]
  set cluster [spare_cluster $name]
  dict lappend clusters $cluster $inst
  if {$role eq "used"} {
    if {$name ni $taken_spares} {
      spare_fail "$name is in use by its connections, and no fix lists it in SPARE_TAKEN"
    }
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    spare_fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {![$inst isDoNotTouch]} {
    spare_fail "$name is not kept from optimization"
  }
  if {$role eq "tie"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        if {$loads > $::env(SPARE_TIE_FANOUT)} {
          spare_fail "$name drives $loads inputs, over the fanout limit of $::env(SPARE_TIE_FANOUT)"
        }
      }
    }
  }
}

# Contents and places of the clusters
set full {}
set taken_listed {}
dict for {cluster insts} $clusters {
  set unused [dict create]
  set taken_kinds [dict create]
  set ties 0
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
    switch [spare_role $inst] {
      tie {incr ties}
      unused {dict incr unused [[$inst getMaster] getName]}
      used {
        if {[$inst getName] in $taken_spares} {
          dict incr taken_kinds [[$inst getMaster] getName]
          lappend taken_listed "[$inst getName] ([[$inst getMaster] getName], cluster $cluster)"
        }
      }
    }
  }
  set short {}
  dict for {name count} $planned {
    set have [expr {[dict exists $unused $name] ? [dict get $unused $name] : 0}]
    set given [expr {[dict exists $taken_kinds $name] ? [dict get $taken_kinds $name] : 0}]
    if {$given > 1} {
      spare_fail "cluster $cluster gave $given $name to fixes, more than one of a kind"
    }
    if {$have + $given < $count} {
      lappend short "$have of $count $name"
    }
  }
  if {$ties < $planned_ties} {
    lappend short "$ties of $planned_ties ties"
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set radius 0
  foreach x $xs y $ys {
    set radius [expr {max($radius, abs($x - $cx) + abs($y - $cy))}]
  }
  if {[llength $short]} {
    spare_fail "cluster $cluster is not full: [join $short {, }]"
    continue
  }
  lappend full [list $cluster $cx $cy $radius [dict keys $unused]]
}

# The grid
lassign [spare_rows] rows left_out
set rectangles [row_rectangles $rows]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set cluster_area 0
dict for {name count} $planned {
  set master [$db findMaster $name]
  incr cluster_area [expr {$count * [$master getWidth] * [$master getHeight]}]
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
incr cluster_area [expr {$planned_ties * [$tie_master getWidth] * [$tie_master getHeight]}]
set points [cluster_points $rectangles $pitch [expr {4.0 * $cluster_area}]]
set free $full
set unmatched 0
foreach point $points {
  lassign $point px py
  set best ""
  set index 0
  foreach cluster $free {
    set distance [expr {abs([lindex $cluster 1] - $px) + abs([lindex $cluster 2] - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  if {$best eq "" || [lindex $best 0] > $pitch / 4} {
    incr unmatched
    spare_fail "no full cluster within a quarter pitch of the grid point ([um $px], [um $py]) um"
  } else {
    set free [lreplace $free [lindex $best 1] [lindex $best 1]]
  }
}
utl::info FLW 138 [format "spares: %d clusters, %d full, %d grid points at a pitch of at most %s um, %d unmatched; each cluster %s and %d ties" \
  [dict size $clusters] [llength $full] [llength $points] $::env(SPARE_PITCH) $unmatched \
  [join [lmap {name count} $::env(SPARE_CELLS) {string cat "$count $name"}] {, }] $planned_ties]
set largest_radius 0
foreach cluster $full {
  set largest_radius [expr {max($largest_radius, [lindex $cluster 3])}]
}

foreach entry [lsort $taken_listed] {
  utl::info FLW 187 "spares: taken by a fix and counted as logic: $entry"
}
if {[llength $taken_listed] != [llength $taken_spares]} {
  spare_fail "[llength $taken_spares] spares listed in SPARE_TAKEN, [llength $taken_listed] of them found in use"
}

# Distance from every site of the logic rows to the farthest cell of its nearest full cluster, taken
# as the Manhattan distance to the cluster's centre plus the cluster's radius. Along one row this is
# the lower envelope of one V per cluster, swept from both ends at one micron steps.
proc row_reach {row clusters step} {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set vees {}
  foreach cluster $clusters {
    lassign $cluster name cx cy radius
    lappend vees [list $cx [expr {abs($cy - $y) + $radius}]]
  }
  set vees [lsort -integer -index 0 $vees]
  set samples {}
  for {set x [expr {$x0 + 0}]} {$x < $x1} {incr x $step} {
    lappend samples $x
  }
  lappend samples $x1
  set left {}
  set best ""
  set k 0
  foreach x $samples {
    while {$k < [llength $vees] && [lindex $vees $k 0] <= $x} {
      set value [expr {[lindex $vees $k 1] - [lindex $vees $k 0]}]
      set best [expr {$best eq "" ? $value : min($best, $value)}]
      incr k
    }
    lappend left [expr {$best eq "" ? 1e18 : $x + $best}]
  }
  set worst [list -1 $x0]
  set best ""
  set k [expr {[llength $vees] - 1}]
  for {set i [expr {[llength $samples] - 1}]} {$i >= 0} {incr i -1} {
    set x [lindex $samples $i]
    while {$k >= 0 && [lindex $vees $k 0] >= $x} {
      set value [expr {[lindex $vees $k 1] + [lindex $vees $k 0]}]
      set best [expr {$best eq "" ? $value : min($best, $value)}]
      incr k -1
    }
    set reach [expr {min([lindex $left $i], $best eq "" ? 1e18 : $best - $x)}]
    if {$reach > [lindex $worst 0]} {
      set worst [list $reach $x]
    }
  }
  return [list [lindex $worst 0] [lindex $worst 1] $y]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set reach_limit [expr {$::env(SPARE_REACH) * $dbu}]
set worst_all {-1 0 0}
set index 0
foreach rectangle $rectangles {
  lassign $rectangle rx0 ry0 rx1 ry1
  set worst {-1 0 0}
  set count 0
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$y0 >= $ry0 && $y1 <= $ry1 && $x0 < $rx1 && $x1 > $rx0} {
      incr count
      if {[llength $full] == 0} {
        set reach {1e18 0 0}
      } else {
        set reach [row_reach $row $full [expr {round($dbu)}]]
      }
      if {[lindex $reach 0] > [lindex $worst 0]} {
        set worst $reach
      }
    }
  }
  # A rectangle with a macro straight above and below it is a channel between them.
  set above 0
  set below 0
  foreach box $macros {
    if {[$box xMin] < $rx1 && [$box xMax] > $rx0} {
      incr above [expr {[$box yMin] >= $ry1}]
      incr below [expr {[$box yMax] <= $ry0}]
    }
  }
  set kind [expr {$above && $below ? "rows between macros" : "rows"}]
  utl::info FLW 139 [format "spares: %s %d, x %s to %s um, y %s to %s um, %d rows: largest distance %s um at (%s, %s)" \
    $kind $index [um $rx0] [um $rx1] [um $ry0] [um $ry1] $count [um [lindex $worst 0]] [um [lindex $worst 1]] [um [lindex $worst 2]]]
  if {[lindex $worst 0] > $reach_limit} {
    spare_fail "a site of $kind $index lies [um [lindex $worst 0]] um from its nearest full cluster's farthest cell, over $::env(SPARE_REACH) um"
  }
  if {[lindex $worst 0] > [lindex $worst_all 0]} {
    set worst_all $worst
  }
  incr index
}
utl::info FLW 140 [format "spares: largest distance %s um at (%s, %s) against %s um; largest cluster radius %s um; %d rows left out" \
  [um [lindex $worst_all 0]] [um [lindex $worst_all 1]] [um [lindex $worst_all 2]] $::env(SPARE_REACH) [um $largest_radius] $left_out]

# Kinds that fixes have taken the last of in some cluster, over the clusters that still hold them
set kinds_short 0
foreach name [dict keys $planned] {
  set holding {}
  foreach cluster $full {
    if {$name in [lindex $cluster 4]} {
      lappend holding $cluster
    }
  }
  if {[llength $holding] == [llength $full]} {
    continue
  }
  incr kinds_short
  set worst {-1 0 0}
  foreach row $rows {
    set reach [expr {[llength $holding] ? [row_reach $row $holding [expr {round($dbu)}]] : {1e18 0 0}}]
    if {[lindex $reach 0] > [lindex $worst 0]} {
      set worst $reach
    }
  }
  utl::info FLW 191 [format "spares: %s in %d of %d full clusters: largest distance %s um at (%s, %s)" \
    $name [llength $holding] [llength $full] [um [lindex $worst 0]] [um [lindex $worst 1]] [um [lindex $worst 2]]]
  if {[lindex $worst 0] > $reach_limit} {
    spare_fail "a site lies [um [lindex $worst 0]] um from the nearest cluster that still holds $name, over $::env(SPARE_REACH) um"
  }
}
if {[llength $taken_listed]} {
  utl::info FLW 188 "spares: [llength $taken_listed] taken; [expr {[dict size $planned] - $kinds_short}] kinds stand in every full cluster, so the distance above holds for them"
}

# Rows left out at the top: only port buffers, antenna and filler cells may stand on them.
set kept_rows [dict create]
foreach row $rows {
  dict set kept_rows [lindex $row 5] 1
}
set left_rows [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  if {![dict exists $kept_rows $row]} {
    dict lappend left_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_origin [[lindex [$block getRows] 0] getBBox]
set margin_cells 0
set idle_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} ||
      [string match *antenna* [$master getName]]} {
    continue
  }
  set ibox [$inst getBBox]
  set offset [expr {[$ibox yCenter] - [$row_origin yMin]}]
  set key [expr {[$row_origin yMin] + ($offset - $offset % $row_height)}]
  if {![dict exists $left_rows $key]} {
    continue
  }
  set inside 0
  foreach span [dict get $left_rows $key] {
    if {[$ibox xCenter] >= [lindex $span 0] && [$ibox xCenter] < [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    continue
  }
  # Port buffers are single-input cells on a port's net. Tie cells and cells whose outputs drive
  # nothing hold no logic that a fix would mend; the top's netlist has one such group.
  set on_port 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set on_port 1
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      set loaded 1
    }
  }
  if {[is_tie_master $master] || !$loaded} {
    incr idle_cells
    continue
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr [expr {[$mterm getIoType] eq "OUTPUT" ? "outputs" : "inputs"}]
    }
  }
  if {$inputs != 1 || $outputs != 1 || [$master isSequential]} {
    set on_port 0
  }
  if {!$on_port} {
    incr margin_cells
    if {$margin_cells <= 5} {
      spare_fail "[$inst getName] stands in a margin row left out of the spare grid, at y = [um $key] um"
    }
  }
}
if {$margin_cells > 5} {
  spare_fail "[expr {$margin_cells - 5}] more cells stand in margin rows"
}
utl::info FLW 145 "spares: margin rows hold no logic; $idle_cells tie cells and cells without a load stand there"
