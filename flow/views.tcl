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

# Parasitics as the sign-off run extracts them: the kit's resistance per
# cut, and the nominal capacitance times 1.12 at the slow corner and 0.88 at
# the fast one. They are read ahead of the constraints, whose port budgets
# count from the mean clock arrival with the wires in.
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set spef [file rootname $::env(VIEW_FILE)].spef
write_spef $spef
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $view]
set in [open $spef]
set text [read $in]
close $in
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit of 1 PF in $spef"
}
set out [open $spef w]
puts -nonewline $out $text
close $out
read_spef $spef

# The constraints leave their driving cells out here, because the model
# would count the clock port's driver into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name $::env(DESIGN_TOP)_$view -cell_name $::env(DESIGN_TOP) $::env(VIEW_FILE)
