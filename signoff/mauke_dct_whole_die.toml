include = "signoff/mauke_dct.design.toml"

# The kit's extra rules on the whole filled die, beside the main rules. Run it with --only drc. On this
# die a deck's time-out of three hours is too short, so every time-out is raised by half.
patience = 1.5

[decks]
extra_rules = true
