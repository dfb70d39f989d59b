# Tile views from its placed database, for the top until the routed views exist

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    exit
}

# One corner a session
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# The placed tile has no clock tree yet, so its clock stays ideal and its
# wires are estimated from placement. The drivers are left out of the view.
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name des_tile_$::env(VIEW) -cell_name des_tile $::env(VIEW_FILE)
