include = "signoff/kohala_tsg.common.toml"

# The main rules of the kit's deck only, as at a release, because the extra rules take over an hour
# on a die of this size.
[decks]
extra_rules = false
