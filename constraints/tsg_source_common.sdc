# CLOCK
create_clock -name clk_main -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# scan_mode and scan_en are static within each mode, so case analysis holds them at the mode's values.
set_case_analysis $scan_mode [get_ports scan_mode]
set_case_analysis $scan_en [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk_main]

# Budgets are shares of the period that the top's side of each port takes.
proc budget_in {share ports} {
    upvar main main period period
    set_input_delay {*}$main -max [expr {$share * $period}] $ports
    set_input_delay {*}$main -min 0.0 $ports
}
proc budget_out {share ports} {
    upvar main main period period
    set_output_delay {*}$main -max [expr {$share * $period}] $ports
    set_output_delay {*}$main -min 0.0 $ports
}

# HOST BUS
budget_in 0.50 [get_ports {host_req host_write host_addr* host_wdata*}]
budget_out 0.50 [get_ports {host_rdata* host_ack host_err}]

# TRIGGER AND RESET
# rst_n is released by the top's synchronizer on clk_main, so it is timed as a clocked input.
budget_in 0.60 [get_ports trig]
budget_in 0.40 [get_ports rst_n]

# SAMPLES
budget_out 0.60 [get_ports smp_*]

# SCAN CHAINS
budget_in 0.50 [get_ports scan_in*]
budget_out 0.50 [get_ports scan_out*]
