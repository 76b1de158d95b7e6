include = ["signoff/ossining_chip.limits.toml", "signoff/chip_setup.toml"]
design = "build/rev2/design.json"

# A 3 mm die with about 95,000 cells: every tool gets four times its time
patience = 4

# The patched RTL, resynthesized, and the database of the metal-only ECO
[files]
synth = "build/rev2/synth.v"
odb = "build/rev2/final.odb"
gds = "build/rev2/final.gds"

# As for release 1.2, the kit's extra DRC rules are left to make drc-extra
[decks]
extra_rules = false

# Release 1.2's final database is the start. Only spare cells and the IDCODE
# version ties are reconnected, so the base masks, the clock tree and the pins
# stay, and so does the supply grid on the top metals.
[frozen]
start = "build/chip/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 is made in metal only on release 1.2's masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
