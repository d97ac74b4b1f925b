include = "signoff/kohala_tsg.common.toml"
design = "designs/kohala_tsg.json"

[files]
synth = "build/kohala_tsg/synth/kohala_tsg.v"
def = "build/kohala_tsg/final/kohala_tsg.def"
gds = "build/kohala_tsg/final/kohala_tsg.gds"

# The main rules of the kit's deck only, as at a release, because the extra rules take over an hour
# on a die of this size.
[decks]
extra_rules = false

# The mutant draw may miss the few gates of the software trigger, so the case that the design review
# names (R20) is planted by hand: a register on the soft trigger's path, which the bench must catch.
[[fault]]
patch = "tests/faults/soft_trigger_register.patch"
fails = "bench"

# The trigger phase held at 0 (design review R34), and the ID left at release 2.0's value (R38).
[[fault]]
patch = "tests/faults/phase_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_release_2.0.patch"
fails = "bench"

# DIRECTED BENCH
# Cases of the configuration registers against ARM and the main reset, each from a main reset
# (design review R21, R22), and a STOP at the end of playback. It counts for coverage and mutants
# while working, not at a release.
[[extra_bench]]
top = "directed_tb"
files = ["tb/directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=arm_defaults", "+test=write_then_arm", "+test=refused_arm", "+test=offset_last_idle",
            "+test=reset_in_arming", "+test=long_packet", "+test=stop_at_end"]

# POWER TARGET
# Release 1.2 gave 143.065 mW over the stream window: its top's own cells 28.845 mW (sign-off's power
# check alone on release 1.2's handed-off top at 161fc59, with this window) and four partitions at
# 28.555 mW. Release 1.3 must be at least 9% below.
[[goal]]
figure = "power_mw"
max = 130.189
