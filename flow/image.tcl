# Picture of a placed level

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 1.0 $::env(IMAGE_FILE)
