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

# The first spare of a kind in a cluster, for a function; it must still be unused, with its output on
# no net, and no other of its kind may have been taken from the cluster.
proc spare {cluster cell function} {
  if {[dict exists $::kinds_taken $cluster $cell]} {
    utl::error FLW 186 "eco: a second $cell taken from cluster $cluster"
  }
  dict set ::kinds_taken $cluster $cell 1
  set inst [$::block findInst spare_${cluster}_sg13g2_${cell}_0]
  if {$inst eq "NULL"} {
    utl::error FLW 162 "eco: no spare $cell in cluster $cluster"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 163 "eco: spare [$inst getName] is already in use"
    }
  }
  lappend ::taken [list $inst $function]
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
    if {$driver eq "NULL" || [load_count $net] >= $::fanout_limit} {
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
set kinds_taken [dict create]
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
# Chosen by hand at the arm's west end. Only the kinds that each cluster holds twice are taken (flops,
# NAND2, NOR2 and inverters), and no cluster gives more than one cell of a kind, so every cluster
# keeps one of each kind. A NOR2 serves as an inverter with its B input left on the cluster's tie.
#   source  phase 0, trigger   phase 1, idle NOR
set source_clusters {
  0 c14 c15
  1 c01 c02
  2 c17 c16
  3 c04 c03
}
set id_cells {
  offset nor2_2 c14
  id_read_n nand2_2 c13
  id_read nor2_2 c00
  id_read_inverse inv_2 c13
  bit0 nor2_2 c13
  bit1 nand2_2 c00
}
# The south phase registers' scan enable passes two NOR2 inverters. The east phase registers' reset
# pins are held by a NOR2 whose inputs stay on its tie, the west ones by a tie-high net with room.
set scan_enable_stages {c04 c01}
set scan_enable_buffered {c01 c02 c03 c04}
set tie_high_nor c17
set tie_high_spare {c16 c17 c03 c04}

# PHASE REGISTERS AND TRIGGERS
# trig = trig_q & NOR(phase0, phase1) loads phase 0, and phase 1 loads trig_q & phase0.
set phase_registers [dict create]
foreach {source near far} $source_clusters {
  set request_register [register "trig_q\[$source\]"]
  set request [net_of $request_register Q]
  set partition [$block findInst u_src$source]
  set phase0 [spare $near sdfrbpq_1 "source $source phase bit 0"]
  set phase1 [spare $far sdfrbpq_1 "source $source phase bit 1"]
  set idle [spare $far nor2_2 "source $source phase 0 decode"]
  set trig_nand [spare $near nand2_2 "source $source trigger, inverted"]
  set trig_inverter [spare $near inv_2 "source $source trigger"]
  set phase_nand [spare $far nand2_2 "source $source phase bit 1 next, inverted"]
  set phase_inverter [spare $far inv_2 "source $source phase bit 1 next"]

  set phase0_net [new_net "eco_trig_phase0_q\[$source\]"]
  set phase1_net [new_net "eco_trig_phase1_q\[$source\]"]
  set idle_net [new_net "eco_trig_idle\[$source\]"]
  set trig_n [new_net "eco_trig_n\[$source\]"]
  set trig_net [new_net "eco_trig\[$source\]"]
  set phase1_n [new_net "eco_trig_phase1_d_n\[$source\]"]
  set phase1_next [new_net "eco_trig_phase1_d\[$source\]"]

  connect $phase0 Q $phase0_net
  connect $phase1 Q $phase1_net
  connect $idle A $phase0_net
  connect $idle B $phase1_net
  connect $idle Y $idle_net
  connect $trig_nand A $request
  connect $trig_nand B $idle_net
  connect $trig_nand Y $trig_n
  connect $trig_inverter A $trig_n
  connect $trig_inverter Y $trig_net
  connect $phase_nand A $request
  connect $phase_nand B $phase0_net
  connect $phase_nand Y $phase1_n
  connect $phase_inverter A $phase1_n
  connect $phase_inverter Y $phase1_next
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

# SCAN ENABLE
# The scan enable leaves beside the trigger registers are full. The north phase registers take the
# nearest tree nets with room, and the south ones a leaf of their own behind two NOR2 inverters.
set scan_enable_tree [tree_nets [net_of [register "trig_q\[0\]"] SCE]]
set previous ""
set stage 0
foreach cluster $scan_enable_stages {
  set inverter [spare $cluster nor2_2 "south scan enable, inverter $stage"]
  if {$previous eq ""} {
    set previous [tree_net_with_room $scan_enable_tree [inst_center $inverter]]
    utl::info FLW 167 "eco: south scan enable leaf from [$previous getName]"
  }
  set stage_net [new_net "eco_scan_en_south_$stage"]
  connect $inverter A $previous
  connect $inverter Y $stage_net
  set previous $stage_net
  incr stage
}
# A pin of every phase register joins the given net in the given clusters, else the nearest net
# with room among the candidates.
proc join_phase_pins {pin clusters own_net candidates what} {
  dict for {cluster flop} $::phase_registers {
    if {$cluster in $clusters} {
      connect $flop $pin $own_net
    } else {
      set net [tree_net_with_room $candidates [inst_center $flop]]
      connect $flop $pin $net
      utl::info FLW 167 "eco: [$flop getName] $what [$net getName]"
    }
  }
}
join_phase_pins SCE $scan_enable_buffered $previous $scan_enable_tree "scan enable on"

# PHASE REGISTER RESETS
# trig_q is cleared by the main reset and the phase registers load 0 at every edge while it is held,
# so they go without a reset (design review R35): the reset tree has no room beside them.
set tie_high [spare $tie_high_nor nor2_2 "tie-high of the east phase registers' resets"]
set tie_high_net [new_net eco_tie_high]
connect $tie_high Y $tie_high_net
set tie_high_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    lappend tie_high_nets [net_of $inst L_HI]
  }
}
join_phase_pins RESET_B $tie_high_spare $tie_high_net $tie_high_nets "reset pin held by"

# ID REVISION
# Bits 1:0 of the ID read are swapped at the read data registers' inputs. The ID is the only local
# read at offset 0, so with no transfer open a 1 on bit 0 at offset 0 is an ID read. Bit 1 of the ID
# is 0, so the read sets bit 1 and clears bit 0. Each register's input comes from an inverter, whose
# input gives the complement.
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

proc complement {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    utl::error FLW 185 "eco: [$net getName] comes from no inverter"
  }
  return [net_of $driver A]
}

set read_data0 [register "u_bridge_apb.prdata_q\[0\]"]
set read_data1 [register "u_bridge_apb.prdata_q\[1\]"]
set next0 [net_of $read_data0 D]
set next1 [net_of $read_data1 D]
foreach {role cell cluster} $id_cells {
  dict set id_spares $role [spare $cluster $cell "ID read, $role"]
}
foreach role {offset id_read_n id_read id_read_inverse} {
  set id_net($role) [new_net eco_id_$role]
}
set revised0 [new_net "eco_prdata_d\[0\]"]
set revised1 [new_net "eco_prdata_d\[1\]"]

connect [dict get $id_spares offset] A [input_net "apb_paddr\[2\]"]
connect [dict get $id_spares offset] B [input_net "apb_paddr\[3\]"]
connect [dict get $id_spares offset] Y $id_net(offset)
connect [dict get $id_spares id_read_n] A $next0
connect [dict get $id_spares id_read_n] B $id_net(offset)
connect [dict get $id_spares id_read_n] Y $id_net(id_read_n)
connect [dict get $id_spares id_read] A $id_net(id_read_n)
connect [dict get $id_spares id_read] B [net_of [register u_bridge_apb.busy_q] Q]
connect [dict get $id_spares id_read] Y $id_net(id_read)
connect [dict get $id_spares id_read_inverse] A $id_net(id_read)
connect [dict get $id_spares id_read_inverse] Y $id_net(id_read_inverse)
connect [dict get $id_spares bit0] A [complement $next0]
connect [dict get $id_spares bit0] B $id_net(id_read)
connect [dict get $id_spares bit0] Y $revised0
connect [dict get $id_spares bit1] A [complement $next1]
connect [dict get $id_spares bit1] B $id_net(id_read_inverse)
connect [dict get $id_spares bit1] Y $revised1
connect $read_data0 D $revised0
connect $read_data1 D $revised1

# SCAN CHAIN
# The phase registers join trig_q[0]'s chain after it, north row first, in the order below.
set scan_order {c14 c15 c16 c17 c04 c03 c02 c01}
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
set handle [open $out/taken_spares.txt w]
foreach entry $taken {
  lassign $entry inst function
  utl::info FLW 175 "eco: taken [$inst getName] as $function"
  puts $handle "[$inst getName] {$function}"
}
close $handle

# ROUTING
# Touched nets lose their wires and are routed again below TopMetal1. None of them may have had wire
# on the top metals, which stay as they are.
set held_layers $::env(ECO_HELD_LAYERS)
# Each shape of a net's wire as its layer or via, the layer that it reaches up to, and its box
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set kind [[$shape getTechVia] getName]
      set top [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set kind [[$shape getTechLayer] getName]
      set top $kind
    }
    lappend shapes [list $kind $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

proc wire_layers {net} {
  return [lsort -unique [lmap shape [wire_shapes $net] {lindex $shape 1}]]
}

set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [lsort [wire_shapes $net]]
}

set handle [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $handle $name
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      utl::error FLW 176 "eco: $name has wire on $layer"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle
# Without the layout tool's own routing of fix nets, the touched nets are routed on the design's layers
# and the top metal check below stops the stage if they reach TopMetal1.
set fix_nets [lmap name [dict keys $touched] {get_nets $name}]
if {[info exists ::env(FIX_ROUTING)]} {
  source $::env(FIX_ROUTING)
  route_fix_nets $fix_nets $::env(ECO_SIGNAL_LAYERS) $out/route_drc.rpt
} else {
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}
foreach name [dict keys $touched] {
  foreach layer [wire_layers [dict get $touched $name]] {
    if {$layer in $held_layers} {
      utl::error FLW 190 "eco: $name was routed on $layer"
    }
  }
}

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
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [lsort [wire_shapes $net]]} {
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
