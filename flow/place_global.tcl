set previous_stage pdn
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/scan_insert.tcl

# LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST PLACEMENT
# KEEP_RESIZE sets how much of the placer's own buffering and sizing stays in the netlist.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow $::env(KEEP_RESIZE)

# SCAN CHAINS
# Chains are stitched by location, then the placement is refined with their wires.
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_FIRST_PORT)

# RESET AND SCAN ENABLE TREES
source $::env(FLOW_DIR)/fanout_trees.tcl
build_planned_trees

# PORT BUFFERS
# Every switching port gets its own buffer. At the top the capture bus buffers are held in the
# north and south margins, under their pins, because the placer would otherwise pull some into
# the spine and lead their wires across the partitions. The other port buffers need no fence.
buffer_ports -inputs -outputs
if {[info exists ::env(MARGIN)]} {
  source $::env(FLOW_DIR)/regions.tcl
  set buffers {}
  foreach bterm [$block getBTerms] {
    set on_edge 0
    foreach pattern [concat $::env(NORTH_PINS) $::env(SOUTH_PINS)] {
      if {[string match $pattern [$bterm getName]]} {
        set on_edge 1
      }
    }
    set net [$bterm getNet]
    if {!$on_edge || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    lappend buffers [[lindex [$net getITerms] 0] getInst]
  }
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set margin $::env(MARGIN)
  place_in_region bus_buffers [list [list 0 0 $width $margin] [list 0 [expr {$height - $margin}] $width $height]] $buffers
}
global_connect
# The second pass keeps the netlist, since a register copy would fork a chain.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# CONSTRAINED ENDPOINTS
# Inputs without an input delay are not searched for, because asynchronous inputs are bounded by
# set_max_delay alone.
utl::teeStringBegin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
  utl::error FLW 40 "constraints of $::env(DESIGN) leave paths untimed or unclocked (check_setup above)"
}

# MACROS
# Each macro must be fixed, inside the core, on the manufacturing grid and clear of the others.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 41 "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 42 "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 43 "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && max([$box xMin], [$other_box xMin]) < min([$box xMax], [$other_box xMax]) &&
        max([$box yMin], [$other_box yMin]) < min([$box yMax], [$other_box yMax])} {
      utl::error FLW 44 "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 45 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells are not on their rows yet, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $stage_dir/place_global.odb
write_verilog $stage_dir/$::env(DESIGN).v
