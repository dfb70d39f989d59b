# Open the stage's input at the slow and fast corners

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
}

# Behind the tree the port budgets count from its mean arrival, so the
# constraints must know that it is built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair keeps every flip-flop at the scan cell's own size.
set_dont_use [concat $::env(PLATFORM_DONT_USE) sg13g2_dfrbp* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp* sg13g2_dlh* sg13g2_dll*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
