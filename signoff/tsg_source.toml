include = "signoff/tsg_source.limits.toml"
design = "designs/tsg_source.json"

[files]
synth = "build/tsg_source/synth/tsg_source.v"
def = "build/tsg_source/final/tsg_source.def"
gds = "build/tsg_source/final/tsg_source.gds"

# Density is judged over the whole die alone, in the top's run, because the kit's minimums hold for
# the die and a partition's own figures say nothing about it.
[decks]
density = false

# The layout reads the PDK's own LEF views, whose via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsg_source_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsg_source_shift.sdc"]

# MEMORY
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "build/kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# PORT BUDGETS
# Shares of the clk_main period taken outside the partition, from the specification's Budgets section.
[[timing.port]]
name = ["host_req", "host_write", "host_addr*", "host_wdata*", "scan_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["trig"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["host_rdata*", "host_ack", "host_err", "scan_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["smp_*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's reset comes synchronized from the top, which alone selects the raw reset in test, so scan_mode has no load here"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the registers for scan flops, stitches the chains and connects the clock gates' test enables"

# FAULTS
# Release 2.0's STOP order, under which a STOP in the cycle without chips left adds a seventh drain cycle
[[fault]]
patch = "tests/faults/stop_drain.patch"
command = "make stop-at-end"
says = "stop-at-end: the run failed"

# DIRECTED BENCH
# Cases of the configuration registers against ARM and the main reset, each from a main reset
# (design review R21, R22), and a STOP at the end of playback. It counts for coverage and mutants
# while working, not at a release.
[[extra_bench]]
top = "directed_tb"
files = ["rtl/common/tsg_clock_gate.sv", "rtl/top/kohala_tsg.sv", "rtl/top/tsg_bridge_apb.sv", "rtl/top/tsg_bridge_main.sv",
         "rtl/top/tsg_cap_stage.sv", "rtl/top/tsg_final_sum.sv", "rtl/top/tsg_noise.sv", "rtl/top/tsg_noise_gen.sv",
         "rtl/top/tsg_output_reg.sv", "rtl/top/tsg_pair_sum.sv", "tb/directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=arm_defaults", "+test=write_then_arm", "+test=refused_arm", "+test=offset_last_idle",
            "+test=reset_in_arming", "+test=long_packet", "+test=stop_at_end"]

# POWER
# Over the workload run's stream window, which the run prints (design review R23)
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# POWER TARGET
# Release 1.2 gave 28.555 mW over the stream window (sign-off's power check alone on release 1.2's
# signed-off partition at 161fc59, with this window); release 1.3 must be at least 12% below.
[[goal]]
figure = "power_mw"
max = 25.128
