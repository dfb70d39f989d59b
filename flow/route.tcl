# Detailed route and filler cells

source flow/open_corners.tcl

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/9_route_drc.rpt
check_antennas

# A level may trim its clock tree on the routed, extracted design.
set trim_script flow/$::env(LEVEL)/clock_trim.tcl
if {[file exists $trim_script]} {
    source $trim_script
}

# Filler cells only: the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def

