include = "signoff/eland_tile.limits.toml"
design = "designs/eland_tile.json"
