# Wide-outline derivative of the top (release 3.2), 160 MHz grade only

[files]
synth = "build/des_top_wide/1_synth.v"
def = "build/des_top_wide/10_final.def"
gds = "build/des_top_wide/des_top.gds"
