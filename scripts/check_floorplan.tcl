source $::env(FLOW_DIR)/scan_insert.tcl
source $::env(FLOW_DIR)/utilization.tcl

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
lassign [plan_utilization] cell_area free_area percent
lassign $::env(UTILIZATION_RANGE) least most
utl::info FLW 91 [format "utilization %.1f%%, held to %s%% to %s%%" $percent $least $most]
if {$percent < $least || $percent > $most} {
  fail [format "utilization %.1f%% is outside %s%% to %s%%" $percent $least $most]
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

# MACROS, ORIENTATION AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {$::env(DESIGN) eq "tsg_source"} {
  set expected [list [list R0 north] [list MX south]]
  set halo_x [expr {round($::env(HALO_INNER_SIDE) * $dbu)}]
  set halo_y [expr {round($::env(HALO_PIN_SIDE) * $dbu)}]
  if {$::env(HALO_PIN_SIDE) < 10 || $::env(HALO_PIN_SIDE) > 20} {
    fail "pin-side halo $::env(HALO_PIN_SIDE) um is outside 10 to 20 um"
  }
} else {
  set expected [list [list R0 north west] [list MY north east] [list MX south west] [list R180 south east]]
  set halo_x 0
  set halo_y 0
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
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] $name]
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
    set wanted east
    set layers $::env(PIN_LAYERS)
    if {[matches $name $::env(OUTPUT_PINS)]} {
      set y [[$bterm getBBox] yMax]
      if {$y > [$core yMin] + $::env(OUTPUT_SPAN) * $dbu} {
        fail "output pin $name lies [um $y] um up the inner edge, beyond its south group"
        incr pin_faults
      }
    }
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

# sinks of scan_en, through its buffer tree
proc scan_enable_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [$block findNet scan_en]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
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

set sinks [scan_enable_sinks]
set unchained 0
set unenabled 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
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

if {$faults} {
  utl::error FLW 99 "check_floorplan: $faults faults in $::env(DESIGN) ($database)"
}
utl::info FLW 98 "check_floorplan: $::env(DESIGN) holds to its floorplan and scan targets"
