# Constraints of one mode and grade, written out as the timer holds them

# The constraints place their port budgets at the clock tree's mean arrival
# and pick the reference register from the extracted wires, so the session
# reads the layout and every corner's parasitics before them, as sign-off
# does. With all corners loaded, the register is the one nearest the mean at
# every corner.
set_thread_count $::env(THREADS)
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The grade's periods arrive as CLK_PERIOD_NS and AXIL_PERIOD_NS, which
# the constraints read, and the clocks are printed for the caller to judge.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    puts "handoff clock [get_name $clock] [get_property $clock period]"
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_FILE)
puts "handoff end"
