# Placement and its timing report at the slow corner

source flow/open.tcl
# Repair keeps every flip-flop at the scan cell's own size.
set_dont_use [concat $::env(PLATFORM_DONT_USE) sg13g2_dfrbp* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp* sg13g2_dlh* sg13g2_dll*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Tie cells
# Synthesis ties the RESET_B pins of the flip-flops without a reset to one
# tie-high net of about 2,900 pins, and the design repair would buffer that
# net for its fanout limit like any other (about 500 buffers). Each load
# gets its own tie cell instead, and the design repair then merges
# neighbours onto shared ones.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Spare cells
source flow/spares.tcl

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
write_verilog $::env(OUTPUT_NAME).v

# Timing at the slow corner, with derates and uncertainty
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/5_place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
