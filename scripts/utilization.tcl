# Utilization of one level at the start of placement and in its last DEF

set level [file tail $::env(RESULTS_DIR)]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Checkpoints
# The starting figure is taken once the flip-flops are replaced by their scan
# cells, which are larger, and before placement adds buffers. The other is
# the final DEF, or before it exists the newest from placement on. An ECO
# starts from the released layout, so START_DEF is the release's scan DEF.
set start $::env(START_DEF)
set candidates {}
foreach def [glob -nocomplain $::env(RESULTS_DIR)/*.def] {
    if {[regexp {^(\d+)_} [file tail $def] -> stage] && $stage >= 5} {
        lappend candidates [list $def $stage [file mtime $def]]
    }
}
set latest [lindex [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 $candidates]] 0 0]
if {[file exists $::env(RESULTS_DIR)/10_final.def]} {
    set latest $::env(RESULTS_DIR)/10_final.def
}
if {![file exists $start] || $latest eq ""} {
    error "$level needs its scan-replaced and placed DEFs"
}

# Cell area over core area, macros included and filler cells left out
set figures {}
foreach def [list $start $latest] {
    read_def $def
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
    }
    lappend figures [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area
    odb::dbChip_destroy [[ord::get_db] getChip]
}
lassign $figures start_percent start_cells core_area latest_percent latest_cells latest_core_area

# Only the starting figure has a target. The latest one shows what clock
# tree, repair and hold padding added.
set summary [open $::env(UTILIZATION_FILE) w]
set passed [expr {abs($start_percent - $target) <= $tolerance}]
puts $summary [format "%-5s %-9s %5.1f%% at the start, target %.0f%% +/- %g (%.0f of %.0f um2)" \
    [expr {$passed ? "PASS" : "FAIL"}] $level $start_percent $target $tolerance $start_cells $core_area]
puts $summary [format "%-5s %-9s %5.1f%% in %s (%.0f um2)" info $level $latest_percent [file tail $latest] $latest_cells]

# Both figures must share one core, or the start no longer describes the
# layout, as when an ECO's start is another outline.
if {abs($latest_core_area - $core_area) > 0.01} {
    puts $summary [format "%-5s %-9s core of %.0f um2 in %s, %.0f um2 at the start (%s)" \
        FAIL $level $latest_core_area [file tail $latest] $core_area $start]
}
close $summary
