include = ["signoff/eland_tile.limits.toml", "signoff/eland_tile_modes.toml"]
design = "$eco/design.json"

# A metal-only change on a copy of the released tile: the change's folder
# under build/eco holds the patched RTL, its synthesis and the routed result.
[vars]
eco = "build/eco/eco_tile_drill"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/results/6_eco.odb"
gds = "$eco/results/6_eco.gds"

[frozen]
start = "$eco/results/0_base.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1"]
reason = "a metal-only change: every cell, fill included, keeps its master, place and orientation, and M1 is the released one"

# the change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
