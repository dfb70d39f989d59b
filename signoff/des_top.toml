include = "signoff/des_top.limits.toml"
design = "designs/des_top.json"

# The register clock is divided from the core clock's source outside the
# block, so the two are timed together.
related_clocks = [["clk", "s_axil_aclk"]]

# The tile is hardened once and placed four times. Until it is routed, the
# top is judged on views of its placed database (-D tile_view=des_tile takes
# the routed views).
[vars]
tile_view = "place_abstract"

[[macro]]
name = "des_tile"
lef = "build/des_tile/$tile_view.lef"
gds = "build/des_tile/des_tile.gds"
lib = { slow = "build/des_tile/${tile_view}_slow.lib", typical = "build/des_tile/${tile_view}_typ.lib", fast = "build/des_tile/${tile_view}_fast.lib" }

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

# Scan ports in the functional mode
# The tester drives them only in shift, but scan_out[0] to scan_out[15]
# follow the tiles' last chain registers in every mode. They get the stream
# budgets of the core clock. Chain 23 runs on the register clock, and its
# 7.1 ns in the constraints meets these bounds as well.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]

[files]
synth = "build/des_top/1_synth.v"
def = "build/des_top/10_final.def"
gds = "build/des_top/des_top.gds"

# Scan flip-flops and chains are put in by layout scripts after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are layout steps; the RTL ties the top's own scan outputs to 0"
