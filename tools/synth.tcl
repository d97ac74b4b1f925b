lassign $argv level out file_list
set kit build/kit
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count 4

# LIBRARIES
# The standard cells come first because the first Liberty sets the units.
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/${sram}_slow_1p08V_125C.lib
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef -library $stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/$sram.lef

# DESIGN RULES
# Registers keep their names and polarity, so that the sign-off RTL check and eqcheck pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate*}
set_clock_gating -cells sg13g2_slgcp_1

# SOURCES
set handle [open $file_list r]
set files [split [string trim [read $handle]] \n]
close $handle
if {$level eq "kohala_tsg"} {
    read_rtl -top $level -blackbox tsg_source {*}$files
    set_reset_inputs {rst_main_n rst_apb_n rst_cap_n}
} else {
    read_rtl -top $level {*}$files
    set_reset_inputs rst_n
}
link_design $level
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$level.v

# REPORTS
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_worst_slack -max > $out/slack.rpt
report_worst_slack -min >> $out/slack.rpt
report_tns >> $out/slack.rpt
report_checks -path_count 20 > $out/paths.rpt
report_checks -unconstrained -path_count 5 > $out/unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
