include = "signoff/des_top.limits.toml"
# Release 1.1: release 1.0's top with ECO 1, the weight hold (eco/weight_hold)
design = "designs/des_top_weight_hold.json"

# The top holds about 214,000 cells with the tiles, and its tools need more
# time than the defaults give.
patience = 3

# The register clock is divided from the core clock's source outside the
# block, so the two are timed together.
related_clocks = [["clk", "s_axil_aclk"]]

# The tile is hardened once and placed four times, and the top is judged on
# its routed views. -D tile_view=place_abstract takes the views of its placed
# database instead, for a top run ahead of a tile change.
[vars]
tile_view = "des_tile"

# Over 10,000 cells the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false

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
synth = "build/des_top_weight_hold/1_synth.v"
def = "build/des_top_weight_hold/10_final.def"
gds = "build/des_top_weight_hold/des_top.gds"

# ECO 1 on release 1.0's routed top
# The ECO edits the released database and places only its own cells. The
# plan's cone is at most 65 gates and the new register, with fan-out
# buffers where a reused net is full, on as many new nets, about 80 layout
# nets and the register's clock, reset, scan enable and chain nets. The released cone that it replaces leaves about 80 gates with
# their nets dead, and some 25 nets lose a load. Cells may grow by a fifth
# for fan-out buffers, ties and diodes. Of the 250 or so nets that the ECO
# must route or remove, a fifth more may be moved aside by the router.
[frozen]
start = "build/des_top/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_reg_file.weight_hold$_DFFE_PN0P_",
    "_18577_", "_18584_", "_18585_", "_19753_", "_19795_", "_19797_",
    "_19798_", "_19799_", "_19801_", "_19803_", "_19804_", "_19805_",
    "_19806_", "_19807_", "_19808_", "_19809_", "_19810_", "_19811_",
    "_19813_", "_19818_", "_19819_", "_19820_", "_19826_", "_19827_",
    "_19828_", "_19830_", "_19835_", "_19836_", "_19837_", "_19838_",
    "_19840_", "_19843_", "_19844_", "_19845_", "_19847_", "_19848_",
    "_19849_", "_19850_", "_19852_", "_19853_", "_19854_", "_19856_",
    "_19861_", "_19862_", "_19863_", "_19865_", "_19868_", "_19869_",
    "_19870_", "_19873_", "_19874_", "_19875_", "_19877_", "_19879_",
    "_19880_", "_19881_", "_19882_", "_19884_", "_19885_", "_19886_",
    "_19887_", "_19889_", "_19891_", "_19892_", "_19893_", "_19894_",
    "_19896_", "_19897_", "_19898_", "_19899_", "_19900_", "_19901_",
    "_19902_", "_19903_", "_19904_", "_19905_", "rebuffer10640", "rebuffer10643",
    "rebuffer12596",
]
reason = "u_reg_file.weight_hold is the ECO's new register, a new sink of the existing clock tree; the other 79 are the gates of release 1.0's weight-loop and read-back cones that the ECO leaves driving nothing and removes (the ECO stage's log lists them)"

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# The register port addresses 32-bit words, so the two low address bits of
# either channel are never read.
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "word-addressed register port; byte address bits 1:0 are ignored"

# Each reset is asserted asynchronously and released through the two
# flip-flops of its own reset_sync, which clear every other flip-flop on a
# clock edge of their domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "core reset pin into the first stage of the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
to = ["u_axil_reset.first_stage"]
modes = ["func"]
reason = "register-port reset pin into the first stage of its own reset synchronizer"

# Scan flip-flops and chains are put in by layout scripts after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are layout steps; the RTL ties the top's own scan outputs to 0"

# Runs of the weight hold
# The main bench keeps release 1.0's twelve runs, the most that it may hold,
# and the hold's runs form a second bench of the same top.
[[extra_bench]]
top = "des_tb"
files = ["build/eco/weight_hold/tb/des_tb.sv"]
plusargs = [
  "+test=hold_frame",
  "+test=hold_stalls +seed=11",
  "+test=hold_writes +seed=7",
  "+test=hold_pause",
  "+test=hold_switch",
  "+test=hold_release",
  "+test=hold_narrow +seed=9",
  "+test=hold_resets +seed=8",
]
