source $::env(FLOW_DIR)/scan_insert.tcl
source $::env(FLOW_DIR)/utilization.tcl
source $::env(FLOW_DIR)/spares.tcl

set database $::env(BUILD_DIR)/place/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc fail {message} {
  global faults
  utl::warn FLW 90 "check_floorplan: $message"
  incr faults
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# UTILIZATION
# The range is held at placement. A database of a metal-only fix names its placed database in
# UTILIZATION_HELD_AT, whose own check holds it, and its figures are only reported here.
proc utilization_fail {message} {
  if {[info exists ::env(UTILIZATION_HELD_AT)]} {
    utl::info FLW 189 "$message, not judged here: the range is held on $::env(UTILIZATION_HELD_AT)"
  } else {
    fail $message
  }
}
lassign [plan_utilization] cell_area free_area percent
lassign $::env(UTILIZATION_RANGE) least most
utl::info FLW 91 [format "utilization %.1f%%, held to %s%% to %s%%" $percent $least $most]
if {$percent < $least || $percent > $most} {
  utilization_fail [format "utilization %.1f%% is outside %s%% to %s%%" $percent $least $most]
}

# GAPS BETWEEN PARTITIONS
# The top's blocks are its partitions. The arm is the gap between the north and south rows, across the
# whole width inside the margin, and the column gap the one between the west and east columns. A gap
# of at most 40 um is a plain channel and holds no logic by plan, so it is exempt from the density
# rules. Any wider gap must hold top logic at the planned density along its whole length. Port
# buffers stand in the margin, outside both gaps, and count only toward the total above.
proc clipped {box area} {
  lassign $area x0 y0 x1 y1
  return [list [expr {max([lindex $box 0], $x0)}] [expr {max([lindex $box 1], $y0)}] \
    [expr {min([lindex $box 2], $x1)}] [expr {min([lindex $box 3], $y1)}]]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc merged {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $result] && $low <= [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $result end 1], $high)}]
    } else {
      lappend result [list $low $high]
    }
  }
  return $result
}

# row area of the gap and the area of the cells in it
# Rows already stop at the macros' keep-outs. A placement blockage leaves the row whole, so that
# blocking rows cannot raise a gap's figure.
proc gap_areas {areas} {
  global block dbu
  set row_area 0.0
  set cell_area 0.0
  foreach area $areas {
    foreach row [$block getRows] {
      lassign [clipped [box_of $row] $area] x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      set free [expr {double($x1 - $x0)}]
      set row_area [expr {$row_area + double($free) * ($y1 - $y0)}]
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
      }
      lassign [clipped [box_of $inst] $area] x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        set cell_area [expr {$cell_area + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
  return [list [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]
}

# longest stretch along the gap without top logic, as {length from to}
proc longest_empty {area axis} {
  global block
  lassign $area x0 y0 x1 y1
  if {$axis eq "x"} {
    set start $x0
    set end $x1
  } else {
    set start $y0
    set end $y1
  }
  set covered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    lassign [clipped [box_of $inst] $area] cx0 cy0 cx1 cy1
    if {$cx1 > $cx0 && $cy1 > $cy0} {
      lappend covered [expr {$axis eq "x" ? [list $cx0 $cx1] : [list $cy0 $cy1]}]
    }
  }
  set best [list 0 $start $start]
  set from $start
  foreach span [concat [merged $covered] [list [list $end $end]]] {
    lassign $span low high
    if {$low - $from > [lindex $best 0]} {
      set best [list [expr {$low - $from}] $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  return $best
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [box_of $inst]
  }
}
if {[info exists ::env(PARTITION_MASTER)] && [llength $partitions] != 4} {
  fail "[llength $partitions] partitions where four are planned, so the arm can't be found"
} elseif {[info exists ::env(PARTITION_MASTER)]} {
  set by_x [lsort -integer -index 0 $partitions]
  set by_y [lsort -integer -index 1 $partitions]
  set spine_x0 [expr {max([lindex $by_x 0 2], [lindex $by_x 1 2])}]
  set spine_x1 [expr {min([lindex $by_x 2 0], [lindex $by_x 3 0])}]
  set arm_y0 [expr {max([lindex $by_y 0 3], [lindex $by_y 1 3])}]
  set arm_y1 [expr {min([lindex $by_y 2 1], [lindex $by_y 3 1])}]
  set inner_x0 [lindex $by_x 0 0]
  set inner_x1 [lindex [lsort -integer -index 2 $partitions] end 2]
  set inner_y0 [lindex $by_y 0 1]
  set inner_y1 [lindex [lsort -integer -index 3 $partitions] end 3]
  set edge [expr {min([lindex $by_x 0 2] - [lindex $by_x 0 0], [lindex $by_x 0 3] - [lindex $by_x 0 1])}]
  set channel [expr {40 * $dbu}]

  # Margin
  set margin_cells 0
  set margin_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} &&
        ([$box xMax] <= $inner_x0 || [$box xMin] >= $inner_x1 || [$box yMax] <= $inner_y0 || [$box yMin] >= $inner_y1)} {
      incr margin_cells
      set margin_area [expr {$margin_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
    }
  }
  utl::info FLW 96 [format "margin %s um west, %s east, %s south, %s north, %d cells of %.0f um2, counted in the total only" \
    [um [expr {$inner_x0 - [$die xMin]}]] [um [expr {[$die xMax] - $inner_x1}]] [um [expr {$inner_y0 - [$die yMin]}]] \
    [um [expr {[$die yMax] - $inner_y1}]] $margin_cells $margin_area]

  # The columns stand a plain channel apart, with nothing but supply between them.
  if {$spine_x1 - $spine_x0 > $channel} {
    fail "the west and east partitions stand [um [expr {$spine_x1 - $spine_x0}]] um apart, more than [um $channel] um"
  }

  # Utilization of each gap
  set gaps [list \
    "column gap" [expr {$spine_x1 - $spine_x0}] [list [list $spine_x0 $inner_y0 $spine_x1 $arm_y0] [list $spine_x0 $arm_y1 $spine_x1 $inner_y1]] \
    arm [expr {$arm_y1 - $arm_y0}] [list [list $inner_x0 $arm_y0 $inner_x1 $arm_y1]]]
  lassign $::env(UTILIZATION_RANGE) least most
  set wide {}
  foreach {name width areas} $gaps {
    if {$width <= 0} {
      fail "the partitions overlap where the $name should be"
      continue
    }
    if {$width <= $channel} {
      utl::info FLW 96 "$name [um $width] um wide, a plain channel, exempt"
      continue
    }
    lappend wide $name
    lassign [gap_areas $areas] cell_area row_area
    if {$row_area <= 0} {
      fail "$name [um $width] um wide has no rows"
      continue
    }
    set percent [expr {100.0 * $cell_area / $row_area}]
    utl::info FLW 96 [format "%s %s um wide: utilization %.1f%% (cells %.0f um2 over %.0f um2 of rows), held to %s%% to %s%%" \
      $name [um $width] $percent $cell_area $row_area $least $most]
    if {$percent < $least || $percent > $most} {
      utilization_fail [format "%s utilization %.1f%% is outside %s%% to %s%%" $name $percent $least $most]
    }
  }

  # Stretches without top logic
  # Along each half of a wide gap the longest stretch without top logic may not exceed the shorter
  # edge of a partition.
  set parts [list \
    "column gap north" "column gap" y [list $spine_x0 $arm_y1 $spine_x1 $inner_y1] \
    "column gap south" "column gap" y [list $spine_x0 $inner_y0 $spine_x1 $arm_y0] \
    "arm west" arm x [list $inner_x0 $arm_y0 $spine_x0 $arm_y1] \
    "arm east" arm x [list $spine_x1 $arm_y0 $inner_x1 $arm_y1]]
  foreach {name gap axis area} $parts {
    if {$gap ni $wide} {
      continue
    }
    lassign [longest_empty $area $axis] length from to
    utl::info FLW 97 "$name: longest stretch without top logic [um $length] um ($axis [um $from] to [um $to]), held to [um $edge] um"
    if {$length > $edge} {
      fail "$name holds no top logic over [um $length] um, longer than the partition's [um $edge] um edge"
    }
  }
}

# OUTLINE
# The top's die is held near 1.4:1, height over width. The partition's outline is set by its macro row.
if {$::env(DESIGN) eq "kohala_tsg"} {
  set ratio_range {1.3 1.5}
  if {[info exists ::env(OUTLINE_RATIO)]} {
    set ratio_range $::env(OUTLINE_RATIO)
  }
  lassign $ratio_range least most
  set ratio [expr {double([$die dy]) / [$die dx]}]
  utl::info FLW 95 [format "outline %s x %s um, ratio %.3f, held to %s to %s" [um [$die dx]] [um [$die dy]] $ratio $least $most]
  if {$ratio < $least || $ratio > $most} {
    fail [format "outline ratio %.3f is outside %s to %s" $ratio $least $most]
  }
}

# TOPMETAL1 GRID
# The partition's width and the partitions' origins at the top are whole TopMetal1 pitches, so that
# the partition's open TopMetal1 tracks meet the top's.
set tm1_pitch [[$tech findLayer TopMetal1] getPitch]
if {$::env(DESIGN) eq "tsg_source" && [$die dx] % $tm1_pitch} {
  fail "width [um [$die dx]] um is not a whole number of TopMetal1 pitches ([um $tm1_pitch] um)"
}
foreach inst [$block getInsts] {
  if {[info exists ::env(PARTITION_MASTER)] && [[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set box [$inst getBBox]
    if {([$box xMin] - [$die xMin]) % $tm1_pitch} {
      fail "[$inst getName] stands at x = [um [$box xMin]] um, off the TopMetal1 pitch"
    }
  }
}

# MACROS, ORIENTATION AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {$::env(DESIGN) eq "tsg_source"} {
  # Both banks stand on the north edge with their pins down, bank 0 on the core's top edge and bank 1
  # a gap below it. Bank 0's keep-out runs down to the channel's pin clearance, and bank 1's up to
  # the channel's back clearance and down by the logic-side halo. Both have the strip halo beside them.
  set expected [list [list R0 north] [list R0 north]]
} else {
  set expected [list [list R0 north west] [list MX south west] [list MY north east] [list R180 south east]]
}
if {[llength $macros] != [llength $expected]} {
  fail "[llength $macros] macros where [llength $expected] are planned"
}
set keepouts {}
foreach name $macros place $expected {
  if {$name eq "" || $place eq ""} {
    continue
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set sides [lrange $place 1 end]
  if {[$inst getOrient] ne [lindex $place 0]} {
    fail "$name is [$inst getOrient], planned [lindex $place 0]"
  }
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  if {("north" in $sides && [$box yMin] < $middle_y) || ("south" in $sides && [$box yMax] > $middle_y) ||
      ("west" in $sides && [$box xMax] > $middle_x) || ("east" in $sides && [$box xMin] < $middle_x)} {
    fail "$name does not lie at its planned place ($sides)"
  }
}
if {$::env(DESIGN) eq "kohala_tsg"} {
  foreach name $macros {
    set box [[$block findInst $name] getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  }
}
if {$::env(DESIGN) eq "tsg_source" && [llength $macros] == 2} {
  lassign [lmap name $macros {[$block findInst $name] getBBox}] bank0 bank1
  set halo_x [expr {round($::env(HALO_STRIP_SIDE) * $dbu)}]
  if {[$bank0 yMax] != [$core yMax]} {
    fail "bank 0 stands [um [expr {[$core yMax] - [$bank0 yMax]}]] um below the core's top edge"
  }
  if {[$bank0 yMin] - [$bank1 yMax] != round($::env(BANK_GAP) * $dbu) || [$bank0 xMin] != [$bank1 xMin]} {
    fail "bank 1 does not stand [format %g $::env(BANK_GAP)] um straight below bank 0"
  }
  lappend keepouts [list [expr {[$bank0 xMin] - $halo_x}] [expr {[$bank0 yMin] - round($::env(CHANNEL_PIN_CLEARANCE) * $dbu)}] \
    [expr {[$bank0 xMax] + $halo_x}] [$bank0 yMax] bank0]
  lappend keepouts [list [expr {[$bank1 xMin] - $halo_x}] [expr {[$bank1 yMin] - round($::env(HALO_LOGIC_SIDE) * $dbu)}] \
    [expr {[$bank1 xMax] + $halo_x}] [expr {[$bank1 yMax] + round($::env(CHANNEL_BACK_CLEARANCE) * $dbu)}] bank1]
}

proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set row_faults 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr row_faults
    }
  }
}
set cell_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr cell_faults
    }
  }
}
if {$row_faults || $cell_faults} {
  fail "$row_faults rows and $cell_faults cells inside a macro keep-out"
}

# PIN SIDES AND LAYERS
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

set pin_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set layer [pin_layer $bterm]
  if {$::env(DESIGN) eq "tsg_source"} {
    set wanted south
    set layers $::env(PIN_LAYER)
  } else {
    set layers {Metal2 Metal3 Metal4 Metal5}
    foreach {edge patterns} [list west $::env(WEST_PINS) east $::env(EAST_PINS) south $::env(SOUTH_PINS) north $::env(NORTH_PINS)] {
      if {[matches $name $patterns]} {
        set wanted $edge
      }
    }
    if {$wanted in {north south}} {
      set layers TopMetal1
    }
  }
  if {$side ne $wanted || $layer ni $layers} {
    incr pin_faults
    if {$pin_faults <= 5} {
      fail "pin $name is on the $side edge in $layer, planned $wanted in $layers"
    }
  }
}
utl::info FLW 92 "pins: [llength [$block getBTerms]] checked, $pin_faults misplaced"

# The partition's sample outputs run in bit order from west to east, so that the two partitions of
# a column put each bit at the same x.
if {$::env(DESIGN) eq "tsg_source"} {
  foreach bus {smp_i smp_q} {
    set previous ""
    set names [lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match $bus\\\[* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
    foreach name $names {
      set x [[[$block findBTerm $name] getBBox] xCenter]
      if {$previous ne "" && $x <= [lindex $previous 1]} {
        fail "$name at x = [um $x] um is not east of [lindex $previous 0]"
        break
      }
      set previous [list $name $x]
    }
    if {[llength $names] == 0} {
      fail "no $bus pins to check the bit order of"
    }
  }
}

# CAPTURE BUS TRACKS
# Over a partition, the TopMetal1 tracks clear of its supply straps carry the capture bus.
proc topmetal1_spans {} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
          lappend spans [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  return $spans
}

if {$::env(DESIGN) eq "tsg_source"} {
  set layer [$tech findLayer TopMetal1]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set spans [topmetal1_spans]
  set free 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set open [expr {$x - $keep >= [$die xMin] && $x + $keep <= [$die xMax]}]
    foreach span $spans {
      if {$x + $keep > [lindex $span 0] && $x - $keep < [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  utl::info FLW 93 "TopMetal1: $free tracks clear of the supply straps"
  if {$free < $::env(CAPTURE_TRACKS)} {
    fail "only $free TopMetal1 tracks are free for the capture bus, $::env(CAPTURE_TRACKS) planned"
  }
}

# ROUTING LAYERS
# Signals stay within the level's layers, and supply straps within its grid layers. Short
# pieces are via landings and count for nothing.
lassign [split $::env(SIGNAL_LAYERS) -] lowest highest
set highest_level [[$tech findLayer $highest] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set layer [pin_layer $bterm]
  if {$layer ne "" && [$bterm getSigType] ni {POWER GROUND} && [[$tech findLayer $layer] getRoutingLevel] > $highest_level} {
    fail "signal pin [$bterm getName] is on $layer, above $highest"
  }
}
set supply_layers $::env(SUPPLY_LAYERS)
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set length [expr {max([$sbox getDX], [$sbox getDY])}]
      if {![$sbox isVia] && $length > 10 * $dbu && [[$sbox getTechLayer] getName] ni $supply_layers} {
        fail "supply wire of [$net getName] on [[$sbox getTechLayer] getName], outside $supply_layers"
        break
      }
    }
  }
}

# SCAN CHAINS
# Repair may build a buffer of two inverters, so links pass through both kinds.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

# the scan flop whose SCD the net reaches, through buffer trees, and whether the link inverts
proc next_in_chain {net} {
  set queue [list [list $net 0]]
  set found {}
  for {set visited 0} {[llength $queue] > 0 && $visited < 256} {incr visited} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
        lappend found [list $inst $inverted]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    fail "chain forks into [llength $found] flops at [[lindex $found 0 0] getName]"
  }
  return [lindex $found 0]
}

# the flop whose Q drives the net, through buffers
proc chain_driver {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# sinks of scan_en, through its buffer tree and through pairs of inverting stages, such as a metal
# fix's NOR2 whose other input stays on its tie-low
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne "NULL"} {
      return [string match *tielo* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc inverting_stage {inst input} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_inv_* $master]} {
    return 1
  }
  if {![string match sg13g2_nor2_* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {$iterm ne $input && [$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![tied_low [$iterm getNet]])} {
      return 0
    }
  }
  return 1
}

proc scan_enable_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [list [$block findNet scan_en] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer $inst] || [inverting_stage $inst $iterm]} {
        set stage_inverted [expr {[is_buffer $inst] ? $inverted : !$inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $stage_inverted]
          }
        }
      } elseif {!$inverted} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

set chains $::env(SCAN_CHAINS)
set first $::env(SCAN_FIRST_PORT)
set chained 0
foreach clock $chains {
  set port [expr {$first + $chained}]
  incr chained
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    fail "chain $port has no scan ports"
    continue
  }
  lassign [next_in_chain [$in_bterm getNet]] flop inverted
  set length 0
  set inversions 0
  set clocks {}
  set last ""
  while {$flop ne "" && $length < 100000} {
    incr length
    incr inversions $inverted
    lappend clocks [clock_root $flop]
    set last $flop
    set seen($flop) 1
    lassign [next_in_chain [[$flop findITerm Q] getNet]] flop inverted
  }
  set clocks [lsort -unique $clocks]
  utl::info FLW 94 [format "scan chain %2d: %5d flops on %s" $port $length [join $clocks ", "]]
  if {$length == 0} {
    fail "chain $port is empty"
    continue
  }
  if {$inversions} {
    fail "chain $port inverts between $inversions pairs of flops"
  }
  if {$clocks ne [list $clock]} {
    fail "chain $port runs on $clocks, planned $clock"
  }
  if {[chain_driver [$out_bterm getNet]] ne $last} {
    fail "chain $port does not end on scan_out\[$port\]"
  }
  if {[regexp $::env(SCAN_SYNC_REGEXP) [$last getName]] && [string match *meta_q* [$last getName]]} {
    fail "chain $port ends on the synchronizer first stage [$last getName]"
  }
}

# An unused spare flop stands outside every chain by design, with its scan pins tied; once a fix takes
# it, its connections make it logic, and it must then be chained and enabled like any other flop.
set sinks [scan_enable_sinks]
set unchained 0
set unenabled 0
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[spare_role $inst] eq "unused"} {
    incr spare_flops [is_scan_flop $inst]
    continue
  }
  if {[string match sg13g2_dfrbp* $master]} {
    incr plain
  }
  if {[is_scan_flop $inst]} {
    if {![info exists seen($inst)]} {
      incr unchained
    }
    if {"[$inst getName]/SCE" ni $sinks} {
      incr unenabled
    }
  }
  if {$master eq "sg13g2_slgcp_1" && "[$inst getName]/SCE" ni $sinks} {
    incr unenabled
  }
}
if {$plain || $unchained || $unenabled} {
  fail "$plain flops without scan, $unchained scan flops outside every chain, $unenabled test enables off scan_en"
}
utl::info FLW 137 "scan: $spare_flops unused spare flops left out of the chain count (tied, outside every chain by design)"

# CELLS THAT DRIVE NOTHING
# Every cell with outputs must drive a port or another cell's input. Unused spares are the only
# exception by plan; fill, tap and antenna cells have no outputs.
set idle {}
foreach inst [$block getInsts] {
  if {[spare_role $inst] eq "unused"} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set loaded 1
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && ![$other isOutputSignal]} {
        set loaded 1
      }
    }
  }
  if {$outputs && !$loaded} {
    lappend idle "[$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach cell [lrange $idle 0 9] {
  fail "$cell drives nothing"
}
if {[llength $idle] > 10} {
  fail "[expr {[llength $idle] - 10}] more cells drive nothing"
}
utl::info FLW 192 "cells that drive nothing: [llength $idle], unused spares left out"

source [file join [file dirname [info script]] check_spares.tcl]

if {$faults} {
  utl::error FLW 99 "check_floorplan: $faults faults in $::env(DESIGN) ($database)"
}
utl::info FLW 98 "check_floorplan: $::env(DESIGN) holds to its floorplan and scan targets"
