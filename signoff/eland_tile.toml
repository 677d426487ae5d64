include = ["signoff/eland_tile.limits.toml", "signoff/eland_tile_modes.toml"]
design = "designs/eland_tile.json"

[files]
synth = "build/tile/results/1_synth.v"
odb = "build/tile/results/6_final.odb"
gds = "build/tile/results/6_final.gds"
