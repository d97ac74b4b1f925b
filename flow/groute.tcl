set previous_stage place
source $::env(FLOW_DIR)/read_design.tcl

# LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow is recorded, not fatal, so that the congestion map can be read.
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -global_routing
report_tns
report_wns

write_db $stage_dir/groute.odb
write_guides $stage_dir/groute.guide
