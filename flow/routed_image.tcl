# Small picture of a routed level for the README

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set width 400
if {[info exists ::env(ROUTED_IMAGE_WIDTH)]} {
    set width $::env(ROUTED_IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
