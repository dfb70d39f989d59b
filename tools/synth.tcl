# Synthesis of one level, from the environment the Makefile sets

set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first because the first library sets the units.
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers
# Keep every register of the RTL under its own name, storing its own value,
# so that scan replacement and the register-by-register checks see the
# source's registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
# A hardened level below stays an instance of its Liberty cell.
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend blackboxes -blackbox $module
    }
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$blackboxes {*}$::env(RTL_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -stages $::env(STAGES_DIR)

# Results
write_netlist $::env(NETLIST)
report_cell_usage > $::env(REPORTS_DIR)/1_synth_cells.rpt
report_design_area > $::env(REPORTS_DIR)/1_synth_area.rpt
report_results > $::env(REPORTS_DIR)/1_synth_results.rpt
report_checks -path_count 5 > $::env(REPORTS_DIR)/1_synth_timing.rpt
