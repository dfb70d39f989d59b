# Base layout of the top, both grades

[files]
synth = "build/des_top/1_synth.v"
def = "build/des_top/10_final.def"
gds = "build/des_top/des_top.gds"
