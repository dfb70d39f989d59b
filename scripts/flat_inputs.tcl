# Netlists and parasitics of both levels for the flat timing runs

set timing_dir $::env(TIMING_DIR)
file mkdir $timing_dir
set choice [open $timing_dir/inputs.tcl w]

# Whether the level's last sign-off run judged the final DEF as it is now,
# by the content hash that its report keeps, since a rebuild that gives the
# same layout still renews every date
proc judged_by_signoff {signoff def} {
    set report $signoff/report.json
    if {![file exists $report] || ![file exists $def]} {
        return 0
    }
    set judged [exec python3 -c {
import json, sys
print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))
} $report $def]
    set current [lindex [exec sha256sum $def] 0]
    return [expr {$judged eq $current}]
}

# Tile
# The sign-off run extracts each corner with its own scaling, so its netlist
# and parasitics are taken when that run judged the tile's final layout.
# Otherwise both corners read the flow's nominal extraction.
set tile_db build/des_tile/10_final.odb
if {![file exists $tile_db]} {
    error "the tile is not routed: $tile_db is missing"
}
set tile_signoff $::env(TILE_SIGNOFF)
set tile_slow [glob -nocomplain $tile_signoff/parasitics/slow_*.spef]
set tile_fast [glob -nocomplain $tile_signoff/parasitics/fast_*.spef]
if {[file exists $tile_signoff/layout/final.v] && [llength $tile_slow] == 1 && [llength $tile_fast] == 1
        && [judged_by_signoff $tile_signoff build/des_tile/10_final.def]} {
    set tile_netlist $tile_signoff/layout/final.v
    set tile_source "sign-off netlist and parasitics of each corner"
    set tile_parasitics signoff
} else {
    set tile_netlist build/des_tile/10_final.v
    set tile_slow build/des_tile/10_final.spef
    set tile_fast $tile_slow
    set tile_source "final netlist, nominal parasitics at both corners"
    set tile_parasitics nominal
}
foreach file [list $tile_netlist $tile_slow $tile_fast] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}
puts $choice [list set tile_netlist $tile_netlist]
puts $choice [list set tile_spef(slow) $tile_slow]
puts $choice [list set tile_spef(fast) $tile_fast]
puts $choice [list set tile_source "$tile_netlist, $tile_source"]
puts $choice [list set tile_parasitics $tile_parasitics]

# Top
# The final database is taken while it exists, and before that the newest
# checkpoint from placement on, the later stage where two are equally new.
# TOP_DB names one instead. An ECO of the top has a build folder and a
# sign-off run of its own (TOP_BUILD, TOP_SIGNOFF).
set top_build $::env(TOP_BUILD)
set candidates {}
foreach db [glob -nocomplain $top_build/*.odb] {
    if {[regexp {^(\d+)_} [file tail $db] -> stage] && $stage >= 5} {
        lappend candidates [list $db $stage [file mtime $db]]
    }
}
set ranked [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 $candidates]]
if {[info exists ::env(TOP_DB)] && $::env(TOP_DB) ne ""} {
    set top_db $::env(TOP_DB)
} elseif {[file exists $top_build/10_final.odb]} {
    set top_db $top_build/10_final.odb
} else {
    set top_db [lindex $ranked 0 0]
}
if {$top_db eq "" || ![file exists $top_db]} {
    error "the top has no placed database"
}
set newer {}
foreach candidate $ranked {
    lassign $candidate db stage time
    if {$time > [file mtime $top_db]} {
        lappend newer [file tail $db]
    }
}
regexp {^(\d+)_(\w+)} [file tail $top_db] -> top_stage top_stage_name

set top_signoff $::env(TOP_SIGNOFF)
set top_slow [glob -nocomplain $top_signoff/parasitics/slow_*.spef]
set top_fast [glob -nocomplain $top_signoff/parasitics/fast_*.spef]
set final_base [file rootname $top_db]
if {$top_stage == 10 && [file exists $top_signoff/layout/final.v] && [llength $top_slow] == 1
        && [llength $top_fast] == 1 && [judged_by_signoff $top_signoff $top_build/10_final.def]} {
    set top_netlist $top_signoff/layout/final.v
    set top_source "sign-off netlist and parasitics of each corner"
    set top_parasitics signoff
    set estimate 0
} elseif {$top_stage == 10 && [file exists $final_base.v] && [file exists $final_base.spef]} {
    set top_netlist $final_base.v
    set top_slow $final_base.spef
    set top_fast $top_slow
    set top_source "final netlist, nominal parasitics at both corners"
    set top_parasitics nominal
    set estimate 0
} else {
    # A Liberty library must be loaded before the estimate is written, or the
    # file's capacitances come out a million times too large.
    read_liberty $::env(LIB_SLOW)
    read_db $top_db
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set top_netlist $timing_dir/des_top.v
    set top_slow $timing_dir/des_top.spef
    set top_fast $top_slow
    write_verilog $top_netlist
    if {$top_stage >= 9} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
        write_spef $top_slow
        set top_source "netlist written from it, nominal parasitics extracted from its wires"
    } elseif {$top_stage == 8} {
        estimate_parasitics -global_routing -spef_file $top_slow
        set top_source "netlist written from it, parasitics estimated from global routes"
    } else {
        estimate_parasitics -placement -spef_file $top_slow
        set top_source "netlist written from it, parasitics estimated from placement"
    }
    set top_parasitics estimate
    set estimate 1
}

# The top's clock tree is built from the clock tree stage on. Before it the
# clocks stay ideal at both levels.
set tree_built [expr {$top_stage >= 7}]

puts $choice [list set top_db $top_db]
puts $choice [list set top_stage $top_stage_name]
puts $choice [list set top_netlist $top_netlist]
puts $choice [list set top_spef(slow) $top_slow]
puts $choice [list set top_spef(fast) $top_fast]
puts $choice [list set top_source "$top_db, $top_source"]
puts $choice [list set top_parasitics $top_parasitics]
puts $choice [list set estimate $estimate]
puts $choice [list set tree_built $tree_built]
puts $choice [list set newer $newer]
close $choice
puts "flat inputs: top $top_db, tile $tile_netlist"
