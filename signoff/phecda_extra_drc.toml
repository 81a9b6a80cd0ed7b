include = "signoff/phecda.toml"
name = "phecda-extra-drc"

# The kit's extra DRC rules, which a release of over 10,000 cells leaves out. Run with
# --only drc on a finished GDS, outside CI.
[decks]
extra_rules = true
