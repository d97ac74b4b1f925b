include = "signoff/kohala_tsg.common.toml"
design = "eco/kohala_tsg-eco2.json"

# Release 1.5's metal fix on release 1.4's final top, with the patched RTL as the equivalence reference
[files]
synth = "build/kohala_tsg-eco2/synth/kohala_tsg.v"
def = "build/kohala_tsg-eco2/final/kohala_tsg.def"
gds = "build/kohala_tsg-eco2/final/kohala_tsg.gds"

[decks]
extra_rules = false

# FROZEN BASE
# Everything below Metal1, the ports, pins, outline and clock tree stay as release 1.4 made them, and
# so do TopMetal1, TopMetal2 and the vias to them.
[frozen]
start = "build/kohala_tsg/final/kohala_tsg.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_c14_sg13g2_sdfrbpq_1_0", "spare_c15_sg13g2_sdfrbpq_1_0", "spare_c01_sg13g2_sdfrbpq_1_0",
          "spare_c02_sg13g2_sdfrbpq_1_0", "spare_c17_sg13g2_sdfrbpq_1_0", "spare_c16_sg13g2_sdfrbpq_1_0",
          "spare_c04_sg13g2_sdfrbpq_1_0", "spare_c03_sg13g2_sdfrbpq_1_0"]
reason = "the eight spare flops taken as the trigger phase registers (source 0: c14 and c15, source 1: c01 and c02, source 2: c17 and c16, source 3: c04 and c03, phase 0 first) join clk_main leaves that had room, as new sinks of the unchanged tree; each was tied before"

# ECO GOALS
# No cell changes in a metal-only fix. The reroute bound is derived in the specification's metal fix section.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# POWER TARGET
# Release 1.3's bar, held since: at least 9% below release 1.2's 143.065 mW over the stream window.
[[goal]]
figure = "power_mw"
max = 130.189

# PLANTED FAULTS
# Each patches the ECO's RTL patch, or the RTL under it, and make applies both to the ECO's copy again.
[[fault]]
patch = "tests/faults/eco2_phase_held.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_id_revision_1.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/soft_trigger_register.patch"
build = "make eco2-src"
fails = "bench"

# DIRECTED BENCH
# The configuration cases against ARM and the main reset, as at release 1.4 (design review R21, R22)
[[extra_bench]]
top = "directed_tb"
files = ["tb/directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=arm_defaults", "+test=write_then_arm", "+test=refused_arm", "+test=offset_last_idle",
            "+test=reset_in_arming", "+test=long_packet"]
