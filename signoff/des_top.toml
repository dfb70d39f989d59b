include = "signoff/des_top.limits.toml"
design = "designs/des_top.json"

# The register clock is divided from the core clock's source outside the
# block, so the two are timed together.
related_clocks = [["clk", "s_axil_aclk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes, both from one constraint file that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/des_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/des_top.sdc"]
