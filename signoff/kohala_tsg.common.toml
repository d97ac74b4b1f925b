include = "signoff/kohala_tsg.limits.toml"

# The die is about 4.7 mm2, where DRC takes several times the partition's, so its tools get three times
# their usual time.
patience = 3

# The layout reads the PDK's own LEF views, whose via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kohala_tsg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kohala_tsg_shift.sdc"]

# HARDENED PARTITION AND ITS MEMORY
[[macro]]
name = "tsg_source"
lef = "build/tsg_source/abstract/tsg_source.lef"
gds = "build/tsg_source/final/tsg_source.gds"
lib = { slow = "build/tsg_source/abstract/tsg_source_slow.lib", typical = "build/tsg_source/abstract/tsg_source_typ.lib", fast = "build/tsg_source/abstract/tsg_source_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "build/kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# PORT BUDGETS
# Scan budgets are a quarter of the chain's clock period in both modes. In shift the other ports keep
# the smallest of their functional budgets against the 40 ns clocks.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_main_n", "rst_apb_n", "rst_cap_n"]
modes = ["func"]
reason = "each reset pin is released through a two-stage reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_main_n", "rst_apb_n", "rst_cap_n"]
modes = ["shift"]
reason = "in test scan_mode selects the raw reset pins, which the tester holds static while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_apb.req_tag_q", "u_bridge_main.ack_tag_q", "u_bridge_main.cleared_q"]
reason = "toggle tags of the bridge handshake, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_apb.bridge_addr", "u_bridge_apb.bridge_wdata", "u_bridge_apb.bridge_write"]
reason = "held in clk_apb registers while a request is open, and loaded by the main half only after its synchronized request tag changes"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_main.bridge_rdata", "u_bridge_main.bridge_err"]
reason = "held in clk_main registers until the next request, and loaded by the APB half only after its synchronized acknowledge tag changes"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the registers for scan flops, stitches the chains and connects the clock gates' test enables"

# APB
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes a transfer on PSEL and answers from registers in the following cycle, which is the access phase, so PENABLE carries nothing that PSEL and the slave's own state lack; a transfer whose setup cycle falls in the slave's reset release is still served"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB slave takes 32-bit word accesses only and ignores bits 1:0 of the byte address, as the interface note states"

# POWER
# Over the workload run's stream window, which the run prints (design review R23)
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
