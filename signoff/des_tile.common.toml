# Matching tile, both grades

# The top's bench, in which the tile is tested, needs the SRAMs' models.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[files]
synth = "build/des_tile/1_synth.v"
def = "build/des_tile/10_final.def"
gds = "build/des_tile/des_tile.gds"

# With 30 elements a tile, the highest element of every tile is a dx = +7
# column, which loads REF from TAIL, so the REF link across a seam is never
# read and synthesis leaves its inputs open.
[[allow]]
what = "unread_input"
names = ["chain_in_ref"]
reason = "every tile's highest element takes REF from TAIL at 30 elements a tile"

# Scan flip-flops and chains are put in by layout scripts after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are layout steps; the RTL ties scan_out to 0"

# Port budgets, functional mode
# The budgets are shares of the period, so that both grades keep the split
# set at 7.142 ns. A chain link runs register to register between
# neighbouring tiles, whose clocks can differ by 0.6 ns. The sender gets 70%
# outside (5.0 ns at 7.142 ns) and the receiver 49% (3.5 ns), so the receiver
# has room for the hold delay cells that the -0.5 ns minimum asks for. These
# entries come before "*" so that they bind.
[[timing.port]]
name = ["chain_in_*"]
modes = ["func"]
input_pct = [-7.0, 49.0]

[[timing.port]]
name = ["chain_out_*"]
modes = ["func"]
output_pct = [0.0, 70.0]

# Broadcast inputs, reset and test inputs come from registers of the top one
# cycle away: 63% in (4.5 ns at 7.142 ns) and 56% out (4.0 ns).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 63.0]
output_pct = [0.0, 56.0]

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
