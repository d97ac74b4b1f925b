set previous_stage place_global
source $::env(FLOW_DIR)/read_design.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ELECTRICAL REPAIR
# This also gives scan_en its buffer tree, since the kit limits every net to a fanout of 8.
estimate_parasitics -placement
repair_design
global_connect

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING AT THE SLOW CORNER
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
set report $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_tns >> $report
report_wns >> $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# UTILIZATION
source $::env(FLOW_DIR)/utilization.tcl
lassign [plan_utilization] cell_area free_area percent
utl::info FLW 50 [format "utilization %.1f%% (cells %.0f um2 over %.0f um2)" $percent $cell_area $free_area]

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/$::env(DESIGN).v
