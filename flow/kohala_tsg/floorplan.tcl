source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/scan_insert.tcl
source $::env(FLOW_DIR)/regions.tcl

# MEASURED CELL AREA
# Flops count at the size of their scan twins, since the swap follows the floorplan.
set cell_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [$inst getName]
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 60 "expected four $::env(PARTITION_MASTER) instances, found [llength $partitions]"
}
set partition_master [$db findMaster $::env(PARTITION_MASTER)]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# OUTLINE
# The partitions' signal pins face the arm, which runs across the die between the north and south
# rows of partitions and holds all top logic. Its rows are as many as the top's cells need at the
# target utilization, with the growth that placement adds (port buffers and repair), across the
# core's width.
# Across the die the west and east partitions stand a narrow gap apart. Their origins are whole
# TopMetal1 pitches, so that the partitions' open TopMetal1 tracks meet the top's, and the mirrored
# partition's pin edge falls on the top's Metal4 tracks as the other's does: the west margin is the
# least multiple of both pitches at or above the margin, and the gap the least multiple of the
# TopMetal1 pitch at or above the least gap that puts the east partition's mirrored pins on track.
# Down the die the south margin puts the arm's edges on the row grid.
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set tm1_pitch [expr {[[$tech findLayer TopMetal1] getPitch] / double($dbu)}]
set pin_pitch [expr {[[$tech findLayer Metal4] getPitch] / double($dbu)}]
proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}
set margin_x [expr {ceil($::env(MARGIN) / $tm1_pitch - 1e-9) * $tm1_pitch}]
while {![on_grid $margin_x $pin_pitch]} {
  set margin_x [expr {$margin_x + $tm1_pitch}]
}
set gap [expr {ceil($::env(PARTITION_GAP) / $tm1_pitch - 1e-9) * $tm1_pitch}]
while {![on_grid [expr {$margin_x + 2 * $partition_width + $gap}] $pin_pitch]} {
  set gap [expr {$gap + $tm1_pitch}]
}
lassign $::env(CORE_MARGIN) core_x core_y
set die_width [expr {2 * $margin_x + 2 * $partition_width + $gap}]
set row_width [expr {$die_width - 2 * $core_x}]
set arm_rows [expr {int(ceil($cell_area * $::env(ARM_GROWTH) * 100.0 / $::env(UTILIZATION) / $row_width / $row_height - 1e-9))}]
if {[info exists ::env(ARM_ROWS)]} {
  set arm_rows $::env(ARM_ROWS)
}
set arm [expr {$arm_rows * $row_height}]
set margin_y [expr {$core_y + ceil(($::env(MARGIN) - $core_y) / $row_height) * $row_height}]
set margin_y [expr {$margin_y - ($partition_height - floor($partition_height / $row_height + 1e-9) * $row_height)}]
set die_height [expr {2 * $margin_y + 2 * $partition_height + $arm}]
utl::info FLW 61 [format "die %.2f x %.2f um (%.2f:1), %.0f um2; margins %.2f and %.2f um, gap %.2f um; arm %.2f um (%d rows); top cell area %.0f um2 with scan" \
  $die_width $die_height [expr {$die_height / $die_width}] [expr {$die_width * $die_height}] $margin_x $margin_y $gap $arm $arm_rows $cell_area]

initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# PARTITIONS
# Each pin edge faces the arm. The partitions whose samples one pair sum adds share a column, so
# that each sample bit of the two stands at the same x across the arm: u_src0 NW as drawn, u_src1
# SW mirrored across x (the pair of u_pair_north), u_src2 NE mirrored across y and u_src3 SE
# turned half round (the pair of u_pair_south).
set west_x $margin_x
set east_x [expr {$margin_x + $partition_width + $gap}]
set south_y $margin_y
set north_y [expr {$margin_y + $partition_height + $arm}]
set places [list [list $west_x $north_y R0] [list $west_x $south_y MX] [list $east_x $north_y MY] [list $east_x $south_y R180]]
foreach name $partitions place $places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows

# Rows stay in the arm, for all top logic, and in the north and south margins, for the capture
# bus's port buffers. Beside and between the partitions only the west margin keeps its rows, under a
# placement blockage, because the open placer's legality check fails on a die whose rows leave a
# band of heights empty. Their rails reach the first TopMetal1 strap there.
set arm_y0 [expr {$margin_y + $partition_height}]
set arm_y1 [expr {$arm_y0 + $arm}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_arm [expr {[$box yMin] >= round($arm_y0 * $dbu) && [$box yMax] <= round($arm_y1 * $dbu)}]
  set in_margin [expr {[$box yMax] <= round($margin_y * $dbu) || [$box yMin] >= round(($die_height - $margin_y) * $dbu)}]
  set in_west [expr {[$box xMax] <= round($margin_x * $dbu)}]
  if {!$in_arm && !$in_margin && !$in_west} {
    odb::dbRow_destroy $row
    incr removed
  }
}
foreach {y0 y1} [list $margin_y $arm_y0 $arm_y1 [expr {$die_height - $margin_y}]] {
  odb::dbBlockage_create $block 0 [expr {round($y0 * $dbu)}] [expr {round($margin_x * $dbu)}] [expr {round($y1 * $dbu)}]
}
utl::info FLW 66 "$removed rows beside and between the partitions removed, the west margin's blocked"

# REGIONS
# The APB block, bridge and trigger registers take the arm's west end between the capture rows,
# and the final sum and output registers its east end. Each box is as long as its cells need at the
# room factor. The pair sums and noise generators are left to the placer, which draws the pair sums
# to their partitions' sample pins at the die's centre.
set inner_x0 $core_x
set inner_x1 [expr {$die_width - $core_x}]
set room $::env(REGION_ROOM)
set least $::env(REGION_LEAST)

# The capture registers take the rows along the arm's two edges (placed below).
set band_y0 [expr {$arm_y0 + ($::env(CAPTURE_ROWS) + 1) * $row_height}]
set band_y1 [expr {$arm_y1 - ($::env(CAPTURE_ROWS) + 1) * $row_height}]

set cells [with_fanin_cones [instances_matching $::env(REGION_ARM_WEST)]]
set length [expr {max($least, [instance_area $cells] * $room / ($band_y1 - $band_y0))}]
place_in_region arm_west [list [list $inner_x0 $band_y0 [expr {$inner_x0 + $length}] $band_y1]] $cells

set cells [with_fanin_cones [instances_matching $::env(REGION_ARM_EAST)]]
set length [expr {max($least, [instance_area $cells] * $room / ($band_y1 - $band_y0))}]
place_in_region arm_east [list [list [expr {$inner_x1 - $length}] $band_y0 $inner_x1 $band_y1]] $cells

# EDGE PINS
# Port pins sit along the arm's ends, where their logic is. The capture bus is placed below.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set pin_reach $::env(PIN_REACH)
set pin_y0 [format %.2f [expr {max($core_y, $arm_y0 - $pin_reach)}]]
set pin_y1 [format %.2f [expr {min($die_height - $core_y, $arm_y1 + $pin_reach)}]]
set_io_pin_constraint -pin_names [pins_matching $::env(WEST_PINS)] -region left:$pin_y0-$pin_y1
set_io_pin_constraint -pin_names [pins_matching $::env(EAST_PINS)] -region right:$pin_y0-$pin_y1

# CAPTURE BUS PINS
# cap_in enters on the south edge and cap_out leaves on the north edge, on TopMetal1 tracks that
# both the partitions' straps and the top's own straps over the arm and margins leave free, spread
# evenly over the two partitions of that edge. On a track under a top strap the router took the wire
# round the partition through the margin on Metal2.
set tm1 [$tech findLayer TopMetal1]
set tm1_spacing [expr {[$tm1 getSpacing] / double($dbu)}]
set tm1_width [expr {[$tm1 getWidth] / double($dbu)}]
set tm1_grid [$block findTrackGrid $tm1]
set track_xs [$tm1_grid getGridX]

proc free_tracks {partition} {
  global block dbu tm1 tm1_spacing tm1_width track_xs
  set inst [$block findInst $partition]
  set box [$inst getBBox]
  set blocked {}
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  lappend shapes {*}[$master getObstructions]
  foreach shape $shapes {
    if {[$shape getTechLayer] ne $tm1} {
      continue
    }
    set rect [$shape getBox]
    $transform apply $rect
    lappend blocked [list [$rect xMin] [$rect xMax]]
  }
  # the top's own straps over the arm and margins, as the grid stage draws them: one every half
  # pitch from the core's edge plus a quarter pitch, VDD and VSS in turn
  set core_x0 [[$block getCoreArea] xMin]
  set strap_half [expr {round($::env(TOPMETAL1_WIDTH) / 2.0 * $dbu)}]
  set step [expr {round($::env(TOPMETAL1_PITCH) / 2.0 * $dbu)}]
  for {set centre [expr {$core_x0 + round($::env(TOPMETAL1_PITCH) / 4.0 * $dbu)}]} {$centre < [$box xMax]} {incr centre $step} {
    lappend blocked [list [expr {$centre - $strap_half}] [expr {$centre + $strap_half}]]
  }
  set keep [expr {round(($tm1_spacing + $tm1_width / 2) * $dbu)}]
  set free {}
  foreach x $track_xs {
    if {$x - $keep < [$box xMin] || $x + $keep > [$box xMax]} {
      continue
    }
    set ok 1
    foreach span $blocked {
      lassign $span x0 x1
      if {$x + $keep > $x0 && $x - $keep < $x1} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend free $x
    }
  }
  return $free
}

proc place_bus_pins {pins partitions y} {
  global dbu tm1_width
  set per_partition [expr {[llength $pins] / [llength $partitions]}]
  set index 0
  foreach partition $partitions {
    set free [free_tracks $partition]
    if {[llength $free] < $per_partition} {
      utl::error FLW 62 "$partition has [llength $free] free TopMetal1 tracks for $per_partition bus pins"
    }
    set step [expr {double([llength $free]) / $per_partition}]
    for {set bit 0} {$bit < $per_partition} {incr bit} {
      set x [lindex $free [expr {int($bit * $step)}]]
      place_pin -pin_name [lindex $pins $index] -layer TopMetal1 \
        -location [list [expr {$x / double($dbu)}] $y] -pin_size [list $tm1_width [expr {2 * $tm1_width}]]
      incr index
    }
    utl::info FLW 63 "$partition: $per_partition bus pins over [llength $free] free TopMetal1 tracks"
  }
}

set cap_in [lsort -dictionary [pins_matching $::env(SOUTH_PINS)]]
set cap_out [lsort -dictionary [pins_matching $::env(NORTH_PINS)]]
place_bus_pins $cap_in [list [lindex $partitions 1] [lindex $partitions 3]] $tm1_width
place_bus_pins $cap_out [list [lindex $partitions 0] [lindex $partitions 2]] [expr {$die_height - $tm1_width}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -exclude top:* -exclude bottom:*

# SCAN SWAP
scan_swap_flops
scan_connect_gates

# CAPTURE REGISTERS
# Each bit's first stage is fixed in the arm's south rows straight above its cap_in pin, and its
# second stage in the north rows straight below its cap_out pin. The placer cannot sort 192
# registers along a thin band and left bits up to 600 um from their pins. Successive bits take
# the rows in turn, so that registers 16.8 um wide fit pins two tracks apart. The row on the
# partition's edge stays empty, because the grid check failed on its outer rail with registers
# standing on it.
proc flop_on_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm CLK] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc flop_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc place_capture_row {placements edge_y} {
  global block dbu
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round(($::arm_y0 + 1) * $dbu) && [$box yMax] <= round(($::arm_y1 - 1) * $dbu)} {
      lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $edge_y * $dbu)}]]
    }
  }
  set rows [lmap pair [lrange [lsort -real -index 1 $rows] 0 [expr {$::env(CAPTURE_ROWS) - 1}]] {lindex $pair 0}]
  set ends [lrepeat [llength $rows] -1]
  set index 0
  foreach placement [lsort -real -index 1 $placements] {
    lassign $placement inst x
    set slot [expr {$index % [llength $rows]}]
    set row [lindex $rows $slot]
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set left [expr {$row_x + round(($x * $dbu - $width / 2.0 - $row_x) / $site) * $site}]
    set left [expr {max($left, [lindex $ends $slot])}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lset ends $slot [expr {$left + $width}]
    incr index
  }
}

set first_stage {}
set second_stage {}
foreach bterm [$block getBTerms] {
  if {![matches_any [$bterm getName] $::env(SOUTH_PINS)]} {
    continue
  }
  set first [flop_on_net [$bterm getNet]]
  set second [expr {$first eq "" ? "" : [flop_on_net [flop_output $first]]}]
  if {$second eq "" || [llength [[flop_output $second] getBTerms]] != 1} {
    utl::error FLW 65 "[$bterm getName] does not reach an output pin through two registers"
  }
  set out_bterm [lindex [[flop_output $second] getBTerms] 0]
  lappend first_stage [list $first [expr {[[$bterm getBBox] xCenter] / double($dbu)}]]
  lappend second_stage [list $second [expr {[[$out_bterm getBBox] xCenter] / double($dbu)}]]
}
place_capture_row $first_stage $arm_y0
place_capture_row $second_stage $arm_y1
utl::info FLW 64 "capture registers: [llength $first_stage] fixed above cap_in, [llength $second_stage] below cap_out"

write_db $stage_dir/floorplan.odb
