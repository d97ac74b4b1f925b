# Functional ECO on the final top: the new netlist's logic is taken into the routed database, the
# new cells are legalized with every other cell locked, and only the nets that changed are routed
# again. The start database is read and never written.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(ECO_NETLIST_TOOL)

# START DATABASE
read_db $::env(ECO_START)
source $::env(TOOL_SETTINGS)
set block [ord::get_db_block]
set stage_dir $::env(BUILD_DIR)/$::env(STAGE)

utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[string match {*not found*} $line]} {
    utl::error FLW 1 "constraint matches nothing in $::env(DESIGN): $line"
  }
}
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Names, masters and places of the start cells, fill aside
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(FILL_CELLS)} {
      dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Start cells that keep name, master and place are locked while the others are legalized.
proc eco_legalize {block start} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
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
}

# Every signal net on a cell that is new, resized or moved loses its wires, so that it is routed again.
proc eco_unwire {block start} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    } elseif {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

proc eco_unwired {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc eco_route {stage_dir round} {
  global_connect
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_$round.rpt
  detailed_route -output_drc $stage_dir/route_drc_$round.rpt -verbose 1
  set file [open $stage_dir/route_drc_$round.rpt]
  set text [read $file]
  close $file
  if {[string trim $text] ne ""} {
    utl::error FLW 96 "eco: the router left violations ($stage_dir/route_drc_$round.rpt)"
  }
}

# The buffer of each input port that has exactly one load: name, master, place, pins and output net
proc eco_port_buffers {block} {
  set buffers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
      continue
    }
    set input [lindex [$net getITerms] 0]
    set inst [$input getInst]
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      continue
    }
    set output [lindex $outputs 0]
    dict set buffers [$bterm getName] [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [[$input getMTerm] getName] [[$output getMTerm] getName] [[$output getNet] getName]]
  }
  return $buffers
}

# The update ties a new gate to a port itself where the port's buffer gives the same signal, and
# removes the buffer once it has no load left. Such a buffer is put back as it was, with its name,
# cell and place, so that release 1.1's hold repair on the port stands, and every load that the
# port gained moves behind it.
proc eco_restore_port_buffers {block buffers} {
  set db [ord::get_db]
  set restored 0
  dict for {port buffer} $buffers {
    lassign $buffer name master location orient input output output_net
    set net [[$block findBTerm $port] getNet]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      [$inst findITerm $input] connect $net
      set out [$block findNet $output_net]
      if {$out eq "NULL"} {
        set out [odb::dbNet_create $block $output_net]
      }
      [$inst findITerm $output] connect $out
      incr restored
    }
    set out [[$inst findITerm $output] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $out
      }
    }
  }
  utl::info FLW 102 "eco: $restored input port buffers put back in their places"
}

# Legalize, unwire and route the cells that a round changed, and return the nets routed again
proc eco_round {block start stage_dir round} {
  eco_legalize $block $start
  set nets [eco_unwire $block $start]
  eco_route $stage_dir $round
  return $nets
}

proc eco_antenna_check {stage_dir} {
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  if {$antennas > 0} {
    utl::error FLW 98 "eco: $antennas nets break the antenna rules ($stage_dir/antenna.rpt)"
  }
}

set start [eco_snapshot $block]
set port_buffers [eco_port_buffers $block]
set rerouted {}

# NEW LOGIC
# Fill comes out first, so that the new cells find room beside their pins, and goes back at the end.
remove_fillers
global_route -start_incremental
take_new_netlist $::env(ECO_SCAN_NETLIST)
estimate_parasitics -placement
eco_restore_port_buffers $block $port_buffers
eco_legalize $block $start
lappend rerouted {*}[eco_unwired $block] {*}[eco_unwire $block $start]
eco_route $stage_dir logic

# ANTENNAS
# The new gates on nets from a partition pin are judged with the antenna values of the partition's
# abstract, as at the route stage.
set antennas [check_antennas -report_file $stage_dir/antenna_logic.rpt]
utl::info FLW 97 "eco: $antennas antenna violations after the new logic is routed"
if {$antennas > 0} {
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  lappend rerouted {*}[eco_round $block $start $stage_dir antenna]
  eco_antenna_check $stage_dir
}

# Every rerouted net that reaches a partition pin is checked alone as well, so that the run record
# shows the nets on which the abstract's antenna values decide.
foreach name [lsort -unique $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  if {[llength $pins] > 0} {
    set count [check_antennas -net $name]
    utl::info FLW 104 "eco: antenna check of $name at [join $pins {, }]: $count violations"
  }
}

# TIMING
# Measured after extraction. A miss gets one repair round in which the start cells are held as they
# are, so that only new buffers and the new cells change; a miss after it stops the stage.
proc eco_misses {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                        + [sta::max_fanout_violation_count]}]
  utl::info FLW 99 [format "eco: %s: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violators" \
                      $label $setup $hold $electrical]
  set misses {}
  if {$setup < $::env(ECO1_SETUP_MARGIN)} { lappend misses setup }
  if {$hold < $::env(ECO1_HOLD_MARGIN)} { lappend misses hold }
  if {$electrical > 0} { lappend misses electrical }
  return $misses
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners $stage_dir/timing_logic.rpt
set misses [eco_misses "new logic routed"]
if {$misses ne {}} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_design -cap_margin $::env(CAP_MARGIN)
  if {"setup" in $misses} {
    repair_timing -setup -setup_margin [expr {$::env(ECO1_SETUP_MARGIN) + $::env(ECO1_REPAIR_EXTRA)}]
  }
  if {"hold" in $misses} {
    repair_timing -hold -hold_margin [expr {$::env(ECO1_HOLD_MARGIN) + $::env(ECO1_REPAIR_EXTRA)}]
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  lappend rerouted {*}[eco_round $block $start $stage_dir repair]
  eco_antenna_check $stage_dir
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  if {[eco_misses "after the repair round"] ne {}} {
    report_corners $stage_dir/timing.rpt
    utl::error FLW 103 "eco: misses remain after the repair round ($stage_dir/timing.rpt)"
  }
}

# FILL AND VIEWS
# DEF and database are written before the final extraction, which drops the router's patches.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $stage_dir/final.odb
write_def $stage_dir/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN)_power.v

# FIGURES
set added 0
set resized 0
set moved 0
set end [eco_snapshot $block]
dict for {name cell} $end {
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master location orient
  if {$master ne [lindex $cell 0]} {
    incr resized
  }
  if {$location ne [lindex $cell 1] || $orient ne [lindex $cell 2]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $start] { if {[dict exists $end $name]} continue; set name }]]
set rerouted [lsort -unique $rerouted]
utl::info FLW 100 "eco: $added cells added, $removed removed, $resized resized, $moved moved, [llength $rerouted] nets routed again"
set file [open $stage_dir/eco_changes.txt w]
dict for {name cell} $end {
  if {![dict exists $start $name]} {
    puts $file "added $name [lindex $cell 0]"
  }
}
dict for {name cell} $start {
  if {![dict exists $end $name]} {
    puts $file "removed $name [lindex $cell 0]"
  }
}
foreach net $rerouted {
  puts $file "rerouted $net"
}
close $file

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_spef $stage_dir/$::env(DESIGN).spef
report_corners $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
