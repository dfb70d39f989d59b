# Picture of the placed top, 1,000 pixels wide

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros only, because the supply straps and the keep-outs would
# cover them.
save_image -width 1000 \
    -display_option {Layers/* false} \
    -display_option {Blockages/* false} \
    -display_option {Tracks/* false} \
    $::env(IMAGE_FILE)
