include = "signoff/mauke_dct.toml"

# The main configuration with the kit's density rules on the filled GDS. Run it with --only drc.
[decks]
density = true
