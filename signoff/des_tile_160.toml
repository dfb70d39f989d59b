include = ["signoff/des_tile_160.limits.toml", "signoff/des_tile.common.toml"]
design = "designs/des_tile_160.json"

# Modes, both from one constraint file that reads SIGNOFF_MODE and the
# grade's period
[[mode]]
name = "func"
sdc = ["constraints/des_tile.sdc"]
vars = { CLK_PERIOD_NS = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/des_tile.sdc"]
vars = { CLK_PERIOD_NS = "6.25" }
