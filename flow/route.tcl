set previous_stage cts
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/read_design.tcl
use_extraction_rules $::env(RCX_RULES)

# LAYERS
# Metal2 and Metal3 are derated hard because the router spends most of its time on crowded
# Metal2, and the cell pins leave it less room than the global router counts.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow stops the stage, since the detailed router does not close it. A level may keep a share of
# each capacitance limit in hand, because sign-off extracts the slow corner with the maximum RC rules,
# about 11% above the nominal ones used here.
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# ANTENNAS
# The diodes are placed with the rest, so the global routes are made again around them.
global_route -congestion_report_file $stage_dir/congestion.rpt
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners $stage_dir/timing_groute.rpt

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
utl::info FLW 61 "antenna violations: $antennas"

# The database is written before extraction, which drops the router's patches.
write_db $stage_dir/route.odb

# The router's own report lists each violation that it left. A report that holds lines but no
# violation is of a form this count does not know, and stops the stage too.
set file [open $stage_dir/route_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
utl::info FLW 60 "router violations: $violations"
if {[string trim $text] ne ""} {
  utl::error FLW 62 "the router left violations ($stage_dir/route_drc.rpt)"
}
if {$antennas > 0} {
  utl::error FLW 63 "$antennas nets break the antenna rules ($stage_dir/antenna.rpt)"
}

# TIMING AFTER EXTRACTION
extract_for_timing $::env(RCX_RULES)
report_corners $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
