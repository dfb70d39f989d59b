# Engine top, both grades, with or without an ECO

# The top holds about 214,000 cells with the tiles, and its tools need more
# time than the defaults give.
patience = 3

# The register clock is divided from the core clock's source outside the
# block, so the two are timed together.
related_clocks = [["clk", "s_axil_aclk"]]

# The tile is hardened once and placed four times, and the top is judged on
# its routed views (the [[macro]] in each grade's file). -D
# tile_view=place_abstract takes the views of its placed database instead,
# for a top run ahead of a tile change.
[vars]
tile_view = "des_tile"

# Over 10,000 cells the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

# Runs of the weight hold and the vector zero that only the testbench's own
# tasks can judge
# The main bench holds twelve runs, the most that it may, so these form a
# second bench of the same top. The sign-off command plays it only in its
# mutant and coverage checks, and make extra-bench runs it on its own.
[[extra_bench]]
top = "des_tb"
files = ["tb/des_tb.sv"]
plusargs = [
  "+test=hold_frame",
  "+test=hold_stalls +seed=11",
  "+test=hold_writes +seed=7",
  "+test=hold_pause",
  "+test=hold_switch",
  "+test=hold_release",
  "+test=hold_narrow +seed=9",
  "+test=hold_resets +seed=8",
  "+test=zero_frame +seed=21",
  "+test=zero_writes +seed=22",
  "+test=zero_restart",
  "+test=zero_resets +seed=23",
]

# One-beat units in the block intake, in a third bench since the second is
# full. The burst run's seed sets its pattern of bursts and gaps.
[[extra_bench]]
top = "des_tb"
files = ["tb/des_tb.sv"]
plusargs = [
  "+test=intake_order",
  "+test=intake_bursts +seed=24",
]
