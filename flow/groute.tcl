# Global route, repair on routed estimates and antenna repair

source flow/open_corners.tcl

# Routing resources
# Most pin access happens on Metal2 and Metal3, so these keep the larger
# reserve. The upper layers are left nearly whole.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

global_route -congestion_report_file $::env(REPORTS_DIR)/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on routed wires
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_groute_congestion_repaired.rpt

# Antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
write_guides $::env(OUTPUT_NAME).guide

estimate_parasitics -global_routing
source flow/report.tcl
