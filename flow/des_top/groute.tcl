# des_top global route: repair on routed estimates, downsizing, antenna repair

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

# Downsizing
# Logic and repair buffers shrink where their paths keep DOWNSIZE_MARGIN of
# setup slack. The margin is the 0.25 ns floor plus the 0.07 ns by which flat
# timing reads the stream ports and crossings worse than the top alone. A
# smaller load raises its net's antenna ratio, so this comes before the
# antenna repair. Flip-flops, clock gates and ties have no smaller size, and
# the clock network and spares are left alone.
proc standard_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}
set area_before [standard_cell_area]
repair_timing -recover_power 100 -setup_margin $::env(DOWNSIZE_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_groute_congestion_downsized.rpt
estimate_parasitics -global_routing
puts [format "downsizing: %.0f um2 to %.0f um2, setup %.3f ns, hold %.3f ns" $area_before [standard_cell_area] \
    [worst_slack -max] [worst_slack -min]]

# Antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
write_guides $::env(OUTPUT_NAME).guide

estimate_parasitics -global_routing
source flow/report.tcl
