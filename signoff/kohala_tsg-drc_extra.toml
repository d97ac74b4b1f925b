include = "signoff/kohala_tsg.common.toml"

# Every rule of the kit's deck, run once on the closing database
[decks]
extra_rules = true
