include = "signoff/kohala_tsg.common.toml"
design = "designs/kohala_tsg.json"

[files]
synth = "build/kohala_tsg/synth/kohala_tsg.v"
def = "build/kohala_tsg/final/kohala_tsg.def"
gds = "build/kohala_tsg/final/kohala_tsg.gds"

# Every rule of the kit's deck, run once on the closing database
[decks]
extra_rules = true
