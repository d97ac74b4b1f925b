set previous_stage eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/read_design.tcl
use_extraction_rules $::env(RCX_RULES)

# FILL
# Plain fill cells only, since the kit's decap cells break rule M1.b next to routed Metal1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# HAND-OFF VIEWS
# DEF and database are written before extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN)_power.v

# TIMING AFTER EXTRACTION
extract_for_timing $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN).spef
report_corners $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# UTILIZATION
source $::env(FLOW_DIR)/utilization.tcl
lassign [plan_utilization] cell_area free_area percent
utl::info FLW 50 [format "utilization %.1f%% (cells %.0f um2 over %.0f um2)" $percent $cell_area $free_area]
