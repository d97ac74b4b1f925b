include = "signoff/kohala_tsg.common.toml"
design = "designs/kohala_tsg-eco1.json"

# Release 1.2: the software start trigger, made as a functional ECO on release 1.1's final top
[files]
synth = "build/kohala_tsg-eco1/synth/kohala_tsg.v"
def = "build/kohala_tsg-eco1/final/kohala_tsg.def"
gds = "build/kohala_tsg-eco1/final/kohala_tsg.gds"

[decks]
extra_rules = false

# The ECO keeps release 1.1's ports, pins, outline, placement and clock tree. Only cells that the
# change makes unused leave.
[frozen]
start = "build/kohala_tsg/final/kohala_tsg.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_09349_", "_09352_", "_09353_",  # APB half: decode of the top main registers, replaced by the new decode
  "_09477_", "_09478_", "_09489_",  # main half: offset decode of the read data and register enables, replaced
]
reason = "release 1.2 is a functional ECO on release 1.1's signed-off top; each removed cell is logic that the new netlist leaves unused"

# ECO TARGETS
# Derived in the specification's ECO section from the change in both bridge halves and at trig_q.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160

# The sign-off draw of mutants may miss the few gates of the new logic, so the case that the
# design review names (R20) is planted by hand: a register on the soft trigger's path.
[[fault]]
patch = "tests/faults/soft_trigger_register.patch"
build = "make kohala_tsg-eco1-src"
fails = "bench"
