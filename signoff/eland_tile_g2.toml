include = ["signoff/eland_tile_g2.limits.toml", "signoff/eland_tile_g2_modes.toml"]
design = "designs/eland_tile_g2.json"

# the tile's build folder, which a trial run may name in its place
[vars]
tile = "build/grade2/tile"

[files]
synth = "$tile/results/1_synth.v"
odb = "$tile/results/6_final.odb"
gds = "$tile/results/6_final.gds"
