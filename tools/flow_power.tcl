# Power estimate of a layout stage on the workload's port activity
# The router's simulator plays the ports of the testbench's workload run
# through the stage's netlist at the typical corner. Hardened blocks count
# only by their Liberty, which holds no power, so each level is estimated
# on its own.

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
foreach lib [concat $::env(LIB_TYP) $::env(MACRO_LIBS_TYP)] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

report_power_profile -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)
report_power -digits 4
report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
