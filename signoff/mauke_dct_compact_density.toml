include = "signoff/mauke_dct_compact.toml"

# The derivative's configuration with the kit's density rules on the filled GDS. Run it with --only drc.
[decks]
density = true
