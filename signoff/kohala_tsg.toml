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
