include = "signoff/eland_rt.limits.toml"
design = "design.json"
