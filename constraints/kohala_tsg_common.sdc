# CLOCKS
create_clock -name clk_main -period $main_period [get_ports clk_main]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
create_clock -name clk_cap -period $cap_period [get_ports clk_cap]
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
set apb [at_mean_arrival clk_apb]
set cap [at_mean_arrival clk_cap]

# START TRIGGERS, WEST
set_input_delay {*}$main -max 3.5 [get_ports trig_start*]
set_input_delay {*}$main -min 0.0 [get_ports trig_start*]

# APB, WEST
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SAMPLE OUTPUT, EAST
set_output_delay {*}$main -max 3.9 [get_ports dac_*]
set_output_delay {*}$main -min 0.0 [get_ports dac_*]

# CAPTURE BUS, SOUTH IN AND NORTH OUT
set_input_delay {*}$cap -max 3.3 [get_ports cap_in*]
set_input_delay {*}$cap -min 0.0 [get_ports cap_in*]
set_output_delay {*}$cap -max 3.3 [get_ports cap_out*]
set_output_delay {*}$cap -min 0.0 [get_ports cap_out*]

# SCAN CHAINS, WEST
# Chains 0 to 17 shift on clk_main, chain 18 on clk_apb and chain 19 on clk_cap.
set scan_budget [expr {0.25 * $main_period}]
for {set chain 0} {$chain < 18} {incr chain} {
    set_input_delay {*}$main -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$main -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$main -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$main -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.25 * $apb_period}]
set_input_delay {*}$apb -max $scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb -max $scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[18]}]
set scan_budget [expr {0.25 * $cap_period}]
set_input_delay {*}$cap -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$cap -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$cap -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$cap -min 0.0 [get_ports {scan_out[19]}]

# APB BRIDGE CROSSINGS
# clk_apb and clk_main are asynchronous. The bridge passes toggle tags through synchronizers and holds
# its data stable while a tag is open, so each direction is bounded to one clk_main period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_main]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_main] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_main]
set_false_path -hold -from [get_clocks clk_main] -to [get_clocks clk_apb]

# ASYNCHRONOUS RESETS
# The reset pins assert asynchronously and are released through reset synchronizers, or reach every register
# directly in shift. They carry no input delay, so each is bounded to one clk_main period with no hold check.
set_max_delay 8.68 -from [get_ports {rst_main_n rst_apb_n rst_cap_n}]
set_false_path -hold -from [get_ports {rst_main_n rst_apb_n rst_cap_n}]
