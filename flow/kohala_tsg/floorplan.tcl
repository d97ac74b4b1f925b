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

# SPINE AND ARM
# The arm holds the capture rows and, between them, the APB half at its west end and the output
# registers at its east end, at the room factor, beside the spine and a gap at each.
set margin $::env(MARGIN)
set spine_least $::env(SPINE_LEAST)
set arm_length [expr {2 * $partition_width + $spine_least}]
set end_area [instance_area [with_fanin_cones [instances_matching [concat $::env(REGION_ARM_WEST) $::env(REGION_ARM_EAST)]]]]
set end_rows [expr {int(ceil($end_area * $::env(REGION_ROOM) / ($arm_length - $spine_least - 2 * $::env(REGION_GAP)) / 3.78))}]
set arm_rows [expr {2 * ($::env(CAPTURE_ROWS) + 1) + $end_rows}]
set arm [expr {$arm_rows * 3.78}]
set die_height [expr {2 * $partition_height + $arm + 2 * $margin}]

# The spine takes the rest of the outline's area, in steps of 5 um, because the wires that run
# along it through the combiner need every track that the outline leaves. Its vertical tracks
# (Metal2, Metal4, TopMetal1) must carry the planned wires at the allowed share. Each top
# TopMetal1 strap, with the via stack under it, closes the tracks within its half width plus one
# spacing and half a wire on each layer.
set spine [expr {floor(($::env(DIE_AREA_MAX) / $die_height - 2 * $partition_width - 2 * $margin) / 5.0) * 5.0}]
set tracks_per_um 0.0
foreach {name pitch} {Metal2 0.48 Metal4 0.48 TopMetal1 3.28} {
  set layer [$tech findLayer $name]
  set closed [expr {($::env(TOPMETAL1_WIDTH) + (2 * [$layer getSpacing] + [$layer getWidth]) / double($dbu)) / $pitch}]
  set tracks_per_um [expr {$tracks_per_um + 1 / $pitch - 2 * $closed / $::env(TOPMETAL1_PITCH)}]
}
set spine_share [expr {$::env(SPINE_WIRES) / ($spine * $tracks_per_um)}]
if {$spine < $spine_least || $spine_share > $::env(SPINE_TRACK_SHARE)} {
  utl::error FLW 69 [format "a spine of %.0f um leaves %.0f%% of its tracks to the planned wires" $spine [expr {100 * $spine_share}]]
}
set die_width [expr {2 * $partition_width + $spine + 2 * $margin}]
set arm_length [expr {2 * $partition_width + $spine}]
set spine_area [expr {2 * $partition_height * $spine}]
set arm_area [expr {$arm * $arm_length}]
utl::info FLW 61 [format "die %.2f x %.2f um (%.2f:1, %.0f um2), spine %.1f um, arm %.2f um, top cell area %.0f um2 with scan" \
  $die_width $die_height [expr {$die_height / $die_width}] [expr {$die_width * $die_height}] $spine $arm $cell_area]

# Rows cover the spine, arm and margin. The core edge keeps the kit's cell grid.
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
lassign $::env(CORE_MARGIN) core_x core_y
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# PARTITIONS
# Each inner edge faces the spine: u_src0 NW as drawn, u_src1 NE mirrored across y, u_src2 SW
# mirrored across x and u_src3 SE turned half round.
set west_x $margin
set east_x [expr {$margin + $partition_width + $spine}]
set south_y $margin
set north_y [expr {$margin + $partition_height + $arm}]
set places [list [list $west_x $north_y R0] [list $east_x $north_y MY] [list $west_x $south_y MX] [list $east_x $south_y R180]]
foreach name $partitions place $places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A noise generator's output logic lies in the fan-in cone of the pair sum that registers it. It
# joins the generator's own group instead: every gate driven by the group's cells and otherwise
# only by the shared registers named, so that ten wires leave the group rather than its state.
proc with_fanout_logic {insts shared} {
  set taken {}
  foreach inst $insts {
    dict set taken $inst 1
  }
  set allowed {}
  if {[llength $shared] > 0} {
    foreach inst [with_fanout_logic [instances_matching $shared] {}] {
      dict set allowed $inst 1
    }
  }
  set frontier $insts
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          set cell [$sink getInst]
          set master [$cell getMaster]
          if {[$sink isOutputSignal] || [dict exists $taken $cell] || [$master isBlock] ||
              [$master findMTerm CLK] ne "NULL" || [$cell getGroup] ne "NULL"} {
            continue
          }
          set inside 1
          foreach input [$cell getITerms] {
            if {[$input isOutputSignal] || [$input getSigType] ne "SIGNAL" || [$input getNet] eq "NULL"} {
              continue
            }
            foreach driver [[$input getNet] getITerms] {
              if {[$driver isOutputSignal] && ![dict exists $taken [$driver getInst]] &&
                  ![dict exists $allowed [$driver getInst]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set taken $cell 1
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $taken]
}

# REGIONS
# The combiner stands in the spine across the arm. Each pair sum takes the stretch of the spine
# where its partitions' sample pins are, the final sum, the host bridge's main half and the noise
# control the stretch between the two pair sums, next to the partitions' host pins, and the noise
# generators the rest of the spine, half on each side. The arm then carries only the capture
# rows, the APB half at its west end and the output registers at its east end. The boxes stand a
# gap apart, so that clock and repair buffers find rows next to the registers that they serve.
set spine_x0 [expr {$margin + $partition_width}]
set spine_x1 [expr {$spine_x0 + $spine}]
set arm_y0 [expr {$margin + $partition_height}]
set arm_y1 [expr {$arm_y0 + $arm}]
set inner_x0 $margin
set inner_x1 [expr {$die_width - $margin}]
set room $::env(REGION_ROOM)
set least $::env(REGION_LEAST)
set gap $::env(REGION_GAP)

# y span of the sample pins of the partitions on one side, in microns
proc pin_span {instances patterns} {
  global block dbu
  set y0 ""
  set y1 ""
  foreach name $instances {
    set inst [$block findInst $name]
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {![matches_any [$mterm getName] $patterns]} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set rect [$shape getBox]
          $transform apply $rect
          if {$y0 eq "" || [$rect yMin] < $y0} {
            set y0 [$rect yMin]
          }
          if {$y1 eq "" || [$rect yMax] > $y1} {
            set y1 [$rect yMax]
          }
        }
      }
    }
  }
  if {$y0 eq ""} {
    utl::error FLW 75 "no pins matching $patterns on $instances"
  }
  return [list [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set spine_cells_area 0.0
foreach side {north south} {
  set seeds [with_fanin_cones [instances_matching $::env(REGION_NOISE_[string toupper $side])]]
  set noise_cells($side) [with_fanout_logic $seeds $::env(NOISE_SHARED)]
  set holding($side) [odb::dbGroup_create $block noise_cells_$side]
  foreach inst $noise_cells($side) {
    $holding($side) addInst $inst
  }
}
set pair_boxes {}
foreach side {north south} instances [list [lrange $partitions 0 1] [lrange $partitions 2 3]] {
  lassign [pin_span $instances $::env(PARTITION_SAMPLE_PINS)] y0 y1
  set cells [with_fanin_cones [instances_matching $::env(REGION_PAIR_[string toupper $side])]]
  set spine_cells_area [expr {$spine_cells_area + [instance_area $cells]}]
  place_in_region pair_$side [list [list $spine_x0 $y0 $spine_x1 $y1]] $cells
  dict set pair_boxes $side [list $y0 $y1]
}

set junction_y0 [expr {[lindex [dict get $pair_boxes south] 1] + $gap}]
set junction_y1 [expr {[lindex [dict get $pair_boxes north] 0] - $gap}]
# The junction box also reaches along the arm's middle rows on both sides of the spine, so that
# the final sum is not packed into the spine alone, where its wires cross those of the pair sums.
set cells [with_fanin_cones [instances_matching $::env(REGION_JUNCTION)]]
set reach $::env(JUNCTION_REACH)
set band_y0 [expr {$arm_y0 + ($::env(CAPTURE_ROWS) + 1) * 3.78}]
set band_y1 [expr {$arm_y1 - ($::env(CAPTURE_ROWS) + 1) * 3.78}]
set spine_box [list $spine_x0 $junction_y0 $spine_x1 $junction_y1]
set arm_box [list [expr {$spine_x0 - $reach}] $band_y0 [expr {$spine_x1 + $reach}] $band_y1]
set spine_part [expr {($junction_y1 - $junction_y0 - $arm) * $spine}]
set arm_part [expr {$arm * $spine + 2 * $reach * ($band_y1 - $band_y0)}]
set spine_cells_area [expr {$spine_cells_area + [instance_area $cells] * $spine_part / ($spine_part + $arm_part)}]
place_in_region junction [list $spine_box $arm_box] $cells

# The noise generators are held in a group without a box until the pair sums have taken their cones.
foreach side {north south} {
  set cells $noise_cells($side)
  foreach inst $cells {
    $holding($side) removeInst $inst
  }
  odb::dbGroup_destroy $holding($side)
  set spine_cells_area [expr {$spine_cells_area + [instance_area $cells]}]
  set pieces $::env(NOISE_BOXES)
  set piece_length [expr {[instance_area $cells] * $room / $spine / $pieces}]
  lassign [dict get $pair_boxes $side] pair_y0 pair_y1
  set boxes {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    if {$side eq "north"} {
      set y0 [expr {$pair_y1 + $gap + $piece * ($piece_length + $gap)}]
    } else {
      set y0 [expr {$pair_y0 - $gap - $piece_length - $piece * ($piece_length + $gap)}]
    }
    lappend boxes [list $spine_x0 $y0 $spine_x1 [expr {$y0 + $piece_length}]]
  }
  place_in_region noise_$side $boxes $cells
}

# The arm's end boxes stand between the capture rows.
set band [expr {$band_y1 - $band_y0}]

set cells [with_fanin_cones [instances_matching $::env(REGION_ARM_WEST)]]
set length [expr {max($least, [instance_area $cells] * $room / $band)}]
place_in_region arm_west [list [list $inner_x0 $band_y0 [expr {$inner_x0 + $length}] $band_y1]] $cells

set cells [with_fanin_cones [instances_matching $::env(REGION_ARM_EAST)]]
set length [expr {max($least, [instance_area $cells] * $room / $band)}]
place_in_region arm_east [list [list [expr {$inner_x1 - $length}] $band_y0 $inner_x1 $band_y1]] $cells

# UTILIZATION AT FLOORPLAN
# The spine and the arm must each hold their share of the logic within the range. The junction
# box counts to each by its area.
lassign $::env(UTILIZATION_RANGE) lowest highest
set spine_share [expr {100.0 * $spine_cells_area / $spine_area}]
set arm_share [expr {100.0 * ($cell_area - $spine_cells_area) / $arm_area}]
set total_share [expr {100.0 * $cell_area / ($spine_area + $arm_area)}]
utl::info FLW 66 [format "utilization at floorplan: spine %.1f%%, arm %.1f%%, both %.1f%%" $spine_share $arm_share $total_share]
foreach {name share} [list spine $spine_share arm $arm_share] {
  if {$share < $lowest || $share > $highest} {
    utl::error FLW 67 [format "%s utilization %.1f%% is outside %s to %s%%" $name $share $lowest $highest]
  }
}

# EDGE PINS
# Port pins sit along the arm's ends, where their logic is. The capture bus is placed below.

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
# the partitions' straps leave free, spread evenly over the two partitions of that edge. Tracks
# near the spine stay unused, because the router took the bits there down the spine's Metal2
# and Metal4 instead of TopMetal1, through the combiner.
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
  set keep [expr {round(($tm1_spacing + $tm1_width / 2) * $dbu)}]
  set clearance [expr {round($::env(CAPTURE_SPINE_CLEARANCE) * $dbu)}]
  set free {}
  foreach x $track_xs {
    if {$x - $keep < [$box xMin] || $x + $keep > [$box xMax]} {
      continue
    }
    if {$x > $::spine_x0 * $dbu - $clearance && $x < $::spine_x1 * $dbu + $clearance} {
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
place_bus_pins $cap_in [lrange $partitions 2 3] $tm1_width
place_bus_pins $cap_out [lrange $partitions 0 1] [expr {$die_height - $tm1_width}]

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
