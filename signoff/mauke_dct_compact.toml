include = "signoff/mauke_dct_compact.design.toml"

# DECKS
# The kit's extra rules and its density rules run in configurations of their own beside this one
# (mauke_dct_compact_whole_die and mauke_dct_compact_density), as for release 3.4.
[decks]
extra_rules = false
