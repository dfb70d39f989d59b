include = "signoff/des_tile.limits.toml"
design = "designs/des_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/des_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/des_tile.sdc"]

[files]
synth = "build/des_tile/1_synth.v"
def = "build/des_tile/5_place.def"

# Scan flip-flops and chains are put in by layout scripts after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are layout steps; the RTL ties scan_out to 0"

# Port budgets, functional mode
# Broadcast inputs, reset and test inputs come from registers of the top one
# cycle away.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# Chain inputs come from the neighbouring tile, whose clock can lead by
# 0.6 ns, so their hold is padded in this tile.
[[timing.port]]
name = ["chain_in_*"]
modes = ["func"]
input_ns = [-0.5, 5.5]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["chain_in_*"]
modes = ["shift"]
input_ns = [-0.5, 8.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0
