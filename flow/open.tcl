# Open the stage's input and read the constraints

set_thread_count $::env(THREADS)

if {$::env(INPUT_DB) eq ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
} else {
    read_db $::env(INPUT_DB)
}

foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty $lib
}

if {$::env(INPUT_DB) eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
