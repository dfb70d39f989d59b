include = "signoff/des_tile.limits.toml"
design = "designs/des_tile.json"
