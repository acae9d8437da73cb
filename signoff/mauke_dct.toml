include = "signoff/mauke_dct.design.toml"

# DECKS
# The kit's extra rules and its density rules run in configurations of their own beside this one
# (mauke_dct_whole_die and mauke_dct_density). The extra rules took hours on this 3 mm2 die, and a
# release of a design over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
