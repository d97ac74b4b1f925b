# ECO on the routed database: the last timing and electrical misses are mended in place.
# The routed design is extracted and measured first. Where nothing misses its bar, the database
# passes through unchanged. Otherwise the repairs run inside an incremental global route, only
# the cells that they add or resize move, the wires of every net whose pins changed are removed,
# and the detailed router routes those nets again. The stage stops if the router or the antenna
# check leaves a violation, or if a miss remains after the round.
set previous_stage route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/read_design.tcl
use_extraction_rules $::env(RCX_RULES)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The bars: slack below the margins, and any slew, capacitance or fanout violator.
proc eco_value {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set setup_margin [eco_value ECO_SETUP_MARGIN 0]
set hold_margin [eco_value ECO_HOLD_MARGIN 0]
set cap_margin [eco_value CAP_MARGIN 0]

# The repairs aim beyond the bars, because they judge new wires by global routes, and the
# detailed routes read slower once extracted (hold 0.006 ns short of a 0.15 ns bar without this).
set repair_extra [eco_value ECO_REPAIR_EXTRA 0.03]

proc eco_misses {setup_margin hold_margin} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  utl::info FLW 70 [format "eco: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" \
                      $setup $hold $slew $cap $fanout]
  set misses {}
  if {$setup < $setup_margin} { lappend misses setup }
  if {$hold < $hold_margin} { lappend misses hold }
  if {$slew > 0} { lappend misses slew }
  if {$cap > 0} { lappend misses capacitance }
  if {$fanout > 0} { lappend misses fanout }
  return $misses
}

# Names and masters of every instance, and the pins of every net, before the round.
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# The unchanged database is written first, as the stages write theirs before extraction; a round
# that mends anything writes it again.
write_db $stage_dir/eco.odb
extract_for_timing $::env(RCX_RULES)
set misses [eco_misses $setup_margin $hold_margin]

if {$misses eq {}} {
  utl::info FLW 71 "eco: no miss on the routed database, which passes unchanged"
  report_corners $stage_dir/timing.rpt
} else {
  utl::info FLW 72 "eco: mending [join $misses {, }]"

  # Unchanged cells are locked while the new and resized ones are legalized.
  set before [eco_snapshot $block]
  global_route -start_incremental
  repair_design -cap_margin $cap_margin
  repair_timing -setup -setup_margin [expr {$setup_margin + $repair_extra}]
  repair_timing -hold -hold_margin [expr {$hold_margin + $repair_extra}]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net with a new, resized or moved cell on it loses its wires, so that it is routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $before $name]}]
    if {!$changed} {
      lassign [dict get $before $name] master location
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {!$changed} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  utl::info FLW 73 "eco: $added cells added, $rerouted nets routed again"
  global_connect
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  write_db $stage_dir/eco.odb

  set file [open $stage_dir/route_drc.rpt]
  set text [read $file]
  close $file
  if {[string trim $text] ne ""} {
    utl::error FLW 74 "eco: the router left violations ($stage_dir/route_drc.rpt)"
  }
  if {$antennas > 0} {
    utl::error FLW 75 "eco: $antennas nets break the antenna rules ($stage_dir/antenna.rpt)"
  }

  extract_for_timing $::env(RCX_RULES)
  report_corners $stage_dir/timing.rpt
  set left [eco_misses $setup_margin $hold_margin]
  if {$left ne {}} {
    utl::error FLW 76 "eco: misses remain after the round: [join $left {, }]"
  }
}
