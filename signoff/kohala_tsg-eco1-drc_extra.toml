include = "signoff/kohala_tsg.common.toml"
design = "designs/kohala_tsg-eco1.json"

[files]
synth = "build/kohala_tsg-eco1/synth/kohala_tsg.v"
def = "build/kohala_tsg-eco1/final/kohala_tsg.def"
gds = "build/kohala_tsg-eco1/final/kohala_tsg.gds"

# Every rule of the kit's deck, run once on the ECO's layout
[decks]
extra_rules = true
