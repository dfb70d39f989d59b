# Abstract and timing views of a hardened level, one corner a session

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set view $::env(VIEW)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    exit
}

# One corner a session: with several loaded, a view would take the slow
# corner's clock-to-output at every corner and hide hold misses above.
foreach lib [concat $::env(VIEW_LIBS)] {
    read_liberty $lib
}

# The constraints leave their driving cells out here, because the model
# would count the clock port's driver into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(DESIGN_TOP)_$view -cell_name $::env(DESIGN_TOP) $::env(VIEW_FILE)
