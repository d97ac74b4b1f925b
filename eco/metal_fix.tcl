source $::env(FLOW_DIR)/corners.tcl
read_db $::env(START_DB)
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
set_extraction_rules_file $::env(RCX_RULES)
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# QUERIES
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A register by its RTL name, which synthesis extends with the kind of flop.
proc register {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$escaped\$" [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 160 "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 161 "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A spare by cluster, cell and index; it must still be unused, with its output on no net.
proc spare {cluster cell index} {
  set inst [$::block findInst spare_${cluster}_sg13g2_${cell}_$index]
  if {$inst eq "NULL"} {
    utl::error FLW 162 "eco: no spare $cell $index in cluster $cluster"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 163 "eco: spare [$inst getName] is already in use"
    }
  }
  lappend ::taken $inst
  return $inst
}

# Every net of a buffer tree, from the root above the given net.
proc tree_nets {net} {
  set root $net
  while {[set driver [driver_of $root]] ne "NULL" && [is_buffer $driver]} {
    set root [net_of $driver A]
  }
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [net_of $inst X]
      }
    }
  }
  return $nets
}

# The net of a tree nearest a place that still has room under the fanout limit.
proc tree_net_with_room {nets place} {
  set best NULL
  foreach net $nets {
    set driver [driver_of $net]
    if {![dict exists $::added $net]} {
      dict set ::added $net 0
    }
    if {$driver eq "NULL" || [load_count $net] + [dict get $::added $net] >= $::fanout_limit} {
      continue
    }
    set length [distance [inst_center $driver] $place]
    if {$best eq "NULL" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 164 "eco: no tree net with room near $place"
  }
  dict incr ::added $best
  return $best
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_pin_name {inst} {
  return "[string map {\\ {}} [$inst getName]]/CLK"
}

# CONNECTIONS
# Each pin that moves leaves its old net, tie nets included, and both nets lose their wires later.
set touched [dict create]
# Spares and the trees' cells and nets are kept from the tools' repairs, and are freed for each edit alone.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend kept $old [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 165 "eco: net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

set fanout_limit $::env(ECO_FANOUT_LIMIT)
set taken {}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The design keeps its own routing layers, so that no capture bus wire on TopMetal1 is routed again.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# SPARES BY FUNCTION
# Chosen by hand at the arm's west end. Each source takes two clusters, and no cluster gives more
# than one cell of a kind. The north sources take the north row, the south sources the south row,
# and the cluster nearer each source's partition pin drives it.
#   source  phase 0, trigger mux, NOR   phase 1, phase mux
set source_clusters {
  0 c14 c13
  1 c01 c00
  2 c16 c15
  3 c03 c02
}
# The reset and scan enable leaves: a buffer each for the west and the east four phase registers.
#   group   reset buffer  scan enable buffer  phase registers' clusters
set leaf_groups {
  west c01 c14 {c00 c13 c01 c14}
  east c02 c15 {c02 c15 c03 c16}
}
# ID bits 1:0: the address decode and the NAND in one cluster, the read term's NOR in the other, and
# each bit's XOR in the cluster nearer its read data register.
set id_clusters {decode c13 read c00 bit0 c13 bit1 c00}

# PHASE REGISTERS AND TRIGGERS
# trig = trig_q & NOR(phase0, phase1) loads phase 0, and phase 1 loads trig_q & phase0. Each mux
# keeps its A0 on the cluster's tie, so it passes 0 while trig_q is low.
set added [dict create]
set phase_registers [dict create]
foreach {source near far} $source_clusters {
  set request_register [register "trig_q\[$source\]"]
  set request [net_of $request_register Q]
  set partition [$block findInst u_src$source]
  set phase0 [spare $near sdfrbpq_1 0]
  set phase1 [spare $far sdfrbpq_1 0]
  set nor [spare $near nor2_2 0]
  set trig_mux [spare $near mux2_2 0]
  set phase_mux [spare $far mux2_2 0]

  set phase0_net [new_net "eco_trig_phase0_q\[$source\]"]
  set phase1_net [new_net "eco_trig_phase1_q\[$source\]"]
  set idle_net [new_net "eco_trig_idle\[$source\]"]
  set trig_net [new_net "eco_trig\[$source\]"]
  set phase1_next [new_net "eco_trig_phase1_d\[$source\]"]

  connect $phase0 Q $phase0_net
  connect $phase1 Q $phase1_net
  connect $nor A $phase0_net
  connect $nor B $phase1_net
  connect $nor Y $idle_net
  connect $trig_mux S $request
  connect $trig_mux A1 $idle_net
  connect $trig_mux X $trig_net
  connect $phase_mux S $request
  connect $phase_mux A1 $phase0_net
  connect $phase_mux X $phase1_next
  connect $phase0 D $trig_net
  connect $phase1 D $phase1_next
  connect $partition trig $trig_net

  # Clock leaves of trig_q's tree that have room and an arrival within the window of trig_q's own
  set request_arrival [clock_arrival [clock_pin_name $request_register]]
  set leaves {}
  foreach net [tree_nets [net_of $request_register CLK]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [clock_arrival [clock_pin_name [$iterm getInst]]]
        if {abs($arrival - $request_arrival) <= $::env(ECO_CLOCK_WINDOW)} {
          lappend leaves $net
          dict set leaf_arrival $net $arrival
        }
        break
      }
    }
  }
  foreach flop [list $phase0 $phase1] {
    set leaf [tree_net_with_room $leaves [inst_center $flop]]
    connect $flop CLK $leaf
    utl::info FLW 166 [format "eco: source %d, %s on %s, whose registers' clock arrives at %.3f ns against trig_q's %.3f ns" \
                         $source [$flop getName] [$leaf getName] [dict get $leaf_arrival $leaf] $request_arrival]
  }
  dict set phase_registers $near $phase0
  dict set phase_registers $far $phase1
}

# RESET AND SCAN ENABLE LEAVES
# The leaves beside the trigger registers are full, so a spare buffer on the nearest tree net with
# room starts a new leaf for four phase registers.
set reset_tree [tree_nets [net_of [register "trig_q\[0\]"] RESET_B]]
set scan_enable_tree [tree_nets [net_of [register "trig_q\[0\]"] SCE]]
foreach {group reset_cluster scan_cluster clusters} $leaf_groups {
  foreach {kind cluster tree pin} [list reset $reset_cluster $reset_tree RESET_B scan_enable $scan_cluster $scan_enable_tree SCE] {
    set buffer [spare $cluster buf_4 0]
    set trunk [tree_net_with_room $tree [inst_center $buffer]]
    set leaf [new_net "eco_${kind}_$group"]
    connect $buffer A $trunk
    connect $buffer X $leaf
    foreach flop_cluster $clusters {
      connect [dict get $phase_registers $flop_cluster] $pin $leaf
    }
    utl::info FLW 167 "eco: $kind leaf $group from [$buffer getName] on [$trunk getName]"
  }
}

# ID REVISION
# Bits 1:0 of the ID read are swapped in the read data registers' inputs. The ID is the only local
# read at offset 0, so with no transfer open a 1 on bit 0 there is an ID read. Bit 1 of the ID is 0,
# so each bit is inverted by an XOR during an ID read.
proc input_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
    utl::error FLW 168 "eco: $port has no input buffer of its own"
  }
  return [net_of [lindex $loads 0] X]
}

set read_data0 [register "u_bridge_apb.prdata_q\[0\]"]
set read_data1 [register "u_bridge_apb.prdata_q\[1\]"]
set next0 [net_of $read_data0 D]
set next1 [net_of $read_data1 D]
set busy [net_of [register u_bridge_apb.busy_q] Q]
set offset0 [new_net eco_id_offset]
set id_read_n [new_net eco_id_read_n]
set id_read [new_net eco_id_read]
set revised0 [new_net "eco_prdata_d\[0\]"]
set revised1 [new_net "eco_prdata_d\[1\]"]

set decode [spare [dict get $id_clusters decode] nor2_2 0]
connect $decode A [input_net "apb_paddr\[2\]"]
connect $decode B [input_net "apb_paddr\[3\]"]
connect $decode Y $offset0
set nand [spare [dict get $id_clusters decode] nand2_2 0]
connect $nand A $next0
connect $nand B $offset0
connect $nand Y $id_read_n
set read [spare [dict get $id_clusters read] nor2_2 0]
connect $read A $id_read_n
connect $read B $busy
connect $read Y $id_read
set bit0 [spare [dict get $id_clusters bit0] xor2_1 0]
connect $bit0 A $next0
connect $bit0 B $id_read
connect $bit0 X $revised0
connect $read_data0 D $revised0
set bit1 [spare [dict get $id_clusters bit1] xor2_1 0]
connect $bit1 A $next1
connect $bit1 B $id_read
connect $bit1 X $revised1
connect $read_data1 D $revised1

# SCAN CHAIN
# The phase registers join trig_q[0]'s chain after it, west row first, in the order below.
set scan_order {c13 c14 c15 c16 c03 c02 c01 c00}
set head [register "trig_q\[0\]"]
set head_net [net_of $head Q]
set successors {}
foreach iterm [$head_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
    lappend successors $iterm
  }
}
if {[llength $successors] != 1} {
  utl::error FLW 169 "eco: trig_q\[0\] has [llength $successors] scan successors"
}
set previous $head_net
foreach cluster $scan_order {
  set flop [dict get $phase_registers $cluster]
  connect $flop SCD $previous
  set previous [net_of $flop Q]
}
set successor [lindex $successors 0]
connect [$successor getInst] SCD $previous

# Chain lengths, counted back from each top chain's output through flops, buffers and lock-up latches
proc chain_length {port} {
  set net [[$::block findBTerm $port] getNet]
  set flops 0
  while {[lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_in*] < 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 170 "eco: chain of $port broken at [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {$master eq "tsg_source"} {
      return -1
    } elseif {[$driver findITerm SCD] ne "NULL"} {
      incr flops
      set net [net_of $driver SCD]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [net_of $driver A]
    } elseif {[$driver findITerm D] ne "NULL"} {
      set net [net_of $driver D]
    } else {
      utl::error FLW 171 "eco: chain of $port passes $master"
    }
  }
  return $flops
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    set length [chain_length [$bterm getName]]
    if {$length >= 0} {
      utl::info FLW 13 [format "scan: chain %2d %5d flops" $chain $length]
    }
  }
}

# LIMITS BEFORE ROUTING
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[load_count $net] > $fanout_limit} {
    utl::error FLW 173 "eco: $name has [load_count $net] loads"
  }
}
utl::info FLW 174 "eco: [llength $taken] spares taken, [dict size $touched] nets touched"
foreach inst $taken {
  utl::info FLW 175 "eco: taken [$inst getName]"
}

# ROUTING
# Touched nets lose their wires and are routed again below TopMetal1. None of them may have had wire
# on the top metals, which stay as they are.
set held_layers $::env(ECO_HELD_LAYERS)
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_digest $net]
}
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
    if {$layer in $held_layers} {
      utl::error FLW 176 "eco: $name has wire on $layer"
    }
  }
  odb::dbWire_destroy $wire
}
set_net_routing -layers $::env(ECO_SIGNAL_LAYERS) [lmap name [dict keys $touched] {get_nets [string map {\\ {}} $name]}]
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $out/route_drc.rpt -verbose 1

# CHECKS AFTER ROUTING
# No cell added, removed, moved, turned or resized
set cells_after 0
foreach inst [$block getInsts] {
  incr cells_after
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 177 "eco: cell $name was added, moved or resized"
  }
}
if {$cells_after != [dict size $cells_before]} {
  utl::error FLW 178 "eco: [expr {[dict size $cells_before] - $cells_after}] cells removed"
}

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_digest $net]} {
    incr rerouted
  }
}
utl::info FLW 179 "eco: $rerouted nets with other wires than before"
if {$rerouted > $::env(ECO_MAX_REROUTED)} {
  utl::error FLW 180 "eco: $rerouted nets rerouted, over $::env(ECO_MAX_REROUTED)"
}

set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  utl::error FLW 181 "eco: $antenna_violations antenna violations"
}

# HAND-OFF VIEWS
write_db $out/final.odb
write_def $out/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $out/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/$::env(DESIGN)_power.v

# TIMING AFTER EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_spef $out/$::env(DESIGN).spef
report_corners $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach side {max min} {
  set slack [worst_slack -$side]
  utl::info FLW 182 [format "eco: worst %s slack %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  if {$slack < 0} {
    utl::error FLW 183 "eco: negative [expr {$side eq "max" ? "setup" : "hold"}] slack"
  }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                        fanout [sta::max_fanout_violation_count]] {
  if {$count > 0} {
    utl::error FLW 184 "eco: $count $kind violations"
  }
}
