# Base layout of the top, both grades

[files]
synth = "build/des_top/1_synth.v"
def = "build/des_top/10_final.def"
gds = "build/des_top/des_top.gds"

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
