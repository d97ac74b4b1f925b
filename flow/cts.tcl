set previous_stage place
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/read_design.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
use_extraction_rules $::env(RCX_RULES)

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so no sink cluster is larger. The SRAM clock
# pins are sinks of the same tree as the flops, which keeps their capture registers close in skew.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
  -root_buf $::env(CTS_ROOT_BUFFER)
report_clock_skew -setup
report_clock_skew -hold

# LEVEL'S OWN CLOCK WORK
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/clock_tree.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN)/clock_tree.tcl
}

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists only now. They are
# read after the level's own clock work, which moves registers that the budgets may count from.
read_sdc $::env(SDC)

# TIMING REPAIR
# Hold is held to a margin because the SRAMs' hold times at the fast corner are far longer than
# a flop's, and a path that just meets them here missed after extraction.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# TIMING
estimate_parasitics -placement
report_corners $stage_dir/timing.rpt
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $stage_dir/cts.odb
