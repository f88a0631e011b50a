# The kit's whole rule set on the filled GDS of the 115 MHz part's configuration: the main, extra and density
# rules. It runs on its own with --only drc, since a release of over 10,000 cells leaves the extra rules out, and
# its density rules include TopMetal2's, which is the chip's layer.
include = ["signoff/dalry_eca.toml"]

[decks]
density = true
