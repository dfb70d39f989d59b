include = ["signoff/des_top_wide_160.limits.toml", "signoff/des_top.common.toml", "signoff/des_top_wide.base.toml"]
design = "designs/des_top_wide_160.json"

# The tile's views, and its own run at this grade, whose verdict and power
# the levels check takes
[[macro]]
name = "des_tile"
lef = "build/des_tile/$tile_view.lef"
gds = "build/des_tile/des_tile.gds"
lib = { slow = "build/des_tile/${tile_view}_slow.lib", typical = "build/des_tile/${tile_view}_typ.lib", fast = "build/des_tile/${tile_view}_fast.lib" }
report = "build/signoff/des_tile_160/report.json"

# Modes, both from one constraint file that reads SIGNOFF_MODE and the
# grade's periods
[[mode]]
name = "func"
sdc = ["constraints/des_top.sdc"]
vars = { CLK_PERIOD_NS = "6.25", AXIL_PERIOD_NS = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/des_top.sdc"]
vars = { CLK_PERIOD_NS = "6.25", AXIL_PERIOD_NS = "12.5" }
