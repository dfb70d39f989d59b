# ECO 2, the vector zero, on the routed base top, both grades

# The ECO's netlist is compared with the synthesis of the patched RTL.
[files]
synth = "build/des_top_vector_zero/1_synth.v"
def = "build/des_top_vector_zero/10_final.def"
gds = "build/des_top_vector_zero/des_top.gds"

# Metal only
# The ECO connects spare cells of the base and moves pins, and nothing else:
# no cell is added, removed, moved or resized, and the clock tree keeps its
# sinks, since the control bit's register is a spare flip-flop that was
# already a sink of the core clock. Via4 and everything above stay as the
# base has them, so the change costs the seven masks Metal1 to Metal4 and
# Via1 to Via3.
[frozen]
start = "build/des_top/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is a metal-only change on the spare cells of the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan of the cone routes 47 nets: 16 new ones, the four select roots,
# the released nets that gain or lose a pin and the tie nets of the spares
# it uses. A fifth more is left for the router.
[[goal]]
figure = "nets_rerouted"
max = 57

# Second bench
# Release 2.0's hold runs and the vector zero's own runs. The hold runs take
# the patched testbench too, since their register checks now read CTRL bit
# 4 back after writing ones above vector_raw.
[[extra_bench]]
top = "des_tb"
files = ["build/eco/vector_zero/tb/des_tb.sv"]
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
