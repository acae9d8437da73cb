include = "signoff/mauke_dct_compact.design.toml"

# The kit's extra rules on the derivative's whole filled die, beside the main rules, with every time-out
# raised by half as for release 3.4's. Run it with --only drc.
patience = 1.5

[decks]
extra_rules = true
