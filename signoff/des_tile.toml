include = ["signoff/des_tile.limits.toml", "signoff/des_tile.common.toml"]
design = "designs/des_tile.json"

# Modes, both from one constraint file that reads SIGNOFF_MODE and the
# grade's period
[[mode]]
name = "func"
sdc = ["constraints/des_tile.sdc"]
vars = { CLK_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/des_tile.sdc"]
vars = { CLK_PERIOD_NS = "7.142" }
