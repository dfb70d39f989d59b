# Small picture of a routed level for the README

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width 400 $::env(IMAGE_FILE)
