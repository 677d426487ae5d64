include = ["signoff/eland_tile_g2.limits.toml", "signoff/eland_tile_g2_modes.toml"]
design = "designs/eland_tile_g2.json"

[files]
synth = "build/grade2/tile/results/1_synth.v"
odb = "build/grade2/tile/results/6_final.odb"
gds = "build/grade2/tile/results/6_final.gds"
