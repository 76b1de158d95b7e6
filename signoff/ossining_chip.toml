include = ["signoff/ossining_chip.limits.toml", "signoff/chip_setup.toml"]
design = "design.json"

# A 3 mm die with about 95,000 cells: every tool gets four times its time
patience = 4

[files]
synth = "build/chip/synth.v"
odb = "build/chip/final.odb"
gds = "build/chip/final.gds"

# A release of over 10,000 cells leaves the kit's extra DRC rules out, and so
# does every run here. They take well over an hour on this die, and make
# drc-extra runs them on the final GDS.
[decks]
extra_rules = false
