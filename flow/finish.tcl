# Final database, netlist, constraints, parasitics and sign-off report

source flow/open_corners.tcl
set final $::env(OUTPUT_NAME)

write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) ${final}_power.v
write_sdc -no_timestamp $final.sdc

# Extracted parasitics at both corners
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef

source flow/report.tcl
check_antennas -report_file $::env(REPORTS_DIR)/[file tail $final]_antenna.rpt
