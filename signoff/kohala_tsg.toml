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
