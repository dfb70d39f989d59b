# Both levels linked flat at one corner, with parasitics and the top's constraints

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "unknown corner $corner"
}
set_thread_count $::env(THREADS)
source $::env(TIMING_DIR)/inputs.tcl

# Libraries
# The tile's own Liberty view must stay out, so that the tile links as the
# module of its netlist.
set corner_libs(slow) [concat $::env(LIB_SLOW) $::env(SRAM_LIBS_SLOW)]
set corner_libs(fast) [concat $::env(LIB_FAST) $::env(SRAM_LIBS_FAST)]
foreach lib $corner_libs($corner) {
    read_liberty $lib
}

# Netlists
read_verilog $tile_netlist
read_verilog $top_netlist
link_design des_top

set tiles [get_cells -quiet -filter "ref_name == des_tile" *]
if {[llength $tiles] != 4} {
    error "expected four des_tile instances at the top, found [llength $tiles]"
}
foreach tile $tiles {
    if {[llength [get_cells -quiet [get_full_name $tile]/*]] == 0} {
        error "[get_full_name $tile] is linked as a cell, not as the tile's netlist"
    }
}

# Parasitics
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef($corner)
}
read_spef $top_spef($corner)

# Constraints
# They are read after the parasitics, because the port budgets take their
# reference register from the clock arrivals with wires.
set ::clock_tree_built $tree_built
# FLAT_MODE = shift times scan shift; every other script times func.
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ne "" ? $::env(FLAT_MODE) : "func"}]
read_sdc $::env(SDC_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set corner_name(slow) "slow corner (1.08 V, 125 C)"
set corner_name(fast) "fast corner (1.32 V, -40 C)"
