# Weight loop of the subtraction unit at one corner: paths, edges and exceptions

source scripts/flat_open.tcl

if {$corner eq "slow"} {
    set side max
    set check setup
} else {
    set side min
    set check hold
}
set lines {}
proc line {passed item text} {
    lappend ::lines [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# Loop registers
# The 16 bits of w, under the name that synthesis keeps for the register.
set name $::env(LOOP_REGISTER)
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[string match "${name}\\\[*" [get_full_name $cell]]} {
        lappend registers $cell
    }
}
if {[llength $registers] != 16} {
    error "found [llength $registers] registers of $name, expected the 16 bits of the weight"
}
set clock_pins {}
set data_pins {}
set outputs {}
foreach cell $registers {
    lappend clock_pins [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
    lappend data_pins [get_pins [get_full_name $cell]/D]
    lappend outputs [get_pins [get_full_name $cell]/Q]
}

# Loop cells
# The adder, the saturation and the reload multiplexer are the cells that the
# register outputs reach and that feed the register inputs.
set forward {}
foreach cell [get_fanout -from $outputs -only_cells] {
    dict set forward [get_full_name $cell] 1
}
set loop_cells {}
foreach cell [get_fanin -to $data_pins -only_cells] {
    set cell_name [get_full_name $cell]
    if {$cell_name ne "" && [dict exists $forward $cell_name]} {
        dict set loop_cells $cell_name 1
    }
}
foreach cell $registers {
    dict set loop_cells [get_full_name $cell] 1
}

# Paths and edges
# One worst path to each register bit. A setup check must fall on the edge
# after the launch and a hold check on the launching edge itself, and the
# capture must be a clock edge, not a path delay bound.
with_output_to_variable text {
    report_checks -from $clock_pins -to $data_pins -path_delay $side -group_path_count 16 \
        -endpoint_path_count 1 -format full -digits 4
}
set period [get_property [get_clocks clk] period]
set expected [expr {$side eq "max" ? $period : 0.0}]
set worst ""
set ends 0
set bad_edges {}
foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    incr ends
    regexp {Endpoint:\s+(\S+)} $block -> endpoint
    set edges [regexp -all -inline {\n\s*-?[\d.]+\s+(-?[\d.]+)\s+clock clk \(rise edge\)} $block]
    if {![regexp {\n\s*(-?[\d.]+)\s+slack \(} $block -> slack]} {
        error "no slack in the path to $endpoint"
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $endpoint
    }
    if {[llength $edges] != 4 || [regexp {(max|min)_delay} $block]} {
        lappend bad_edges "$endpoint has no clock capture"
        continue
    }
    set separation [expr {[lindex $edges 3] - [lindex $edges 1]}]
    if {abs($separation - $expected) > 0.001} {
        lappend bad_edges [format "%s captured %.3f ns after launch" $endpoint $separation]
    }
}
line [expr {$ends == 16}] "paths" "$ends of 16 register bits reached from the loop"
if {$ends} {
    line [expr {$worst >= 0}] "$check slack" [format "%+.3f ns, worst at %s" $worst $worst_end]
}
if {[llength $bad_edges]} {
    set edge_text "[llength $bad_edges] bits differ, first [lindex $bad_edges 0]"
} elseif {$ends != 16} {
    set edge_text "not judged, since bits are missing"
} elseif {$side eq "max"} {
    set edge_text [format "capture one period (%.3f ns) after launch" $period]
} else {
    set edge_text "capture on the launching edge, one period before the setup capture"
}
line [expr {[llength $bad_edges] == 0 && $ends == 16}] "edges" $edge_text

# Exceptions
# The constraints as the timer holds them are written back, and every
# exception is matched against the loop's cells, their pins and nets, and
# the loop's clock.
set written $::env(TIMING_DIR)/weight_loop_$corner.sdc
write_sdc $written
set channel [open $written]
set commands [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel

set exceptions 0
set touching {}
foreach command $commands {
    if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\M} $command -> kind]} continue
    incr exceptions
    foreach {match type object} [regexp -all -inline {get_(pins|cells|nets|clocks|ports) \{([^\}]*)\}} $command] {
        switch $type {
            pins {
                set hit [dict exists $loop_cells [string range $object 0 [string last / $object]-1]]
            }
            cells {
                set hit [dict exists $loop_cells $object]
            }
            nets {
                set hit 0
                foreach cell [get_cells -quiet -of_objects [get_nets -quiet $object]] {
                    set hit [expr {$hit || [dict exists $loop_cells [get_full_name $cell]]}]
                }
            }
            clocks {
                set hit [expr {$object eq "clk"}]
            }
            ports {
                set hit 0
            }
        }
        if {$hit} {
            lappend touching "$kind on $object"
            break
        }
    }
}
line [expr {[llength $touching] == 0}] "exceptions" \
    [expr {[llength $touching] ? "[llength $touching] of $exceptions reach the loop, first [lindex $touching 0]" : "none of the $exceptions in the constraints reaches the loop's [dict size $loop_cells] cells"}]

# Report
set report_file $::env(TIMING_DIR)/weight_loop_$corner.rpt
set report [open $report_file w]
puts $report "Weight loop $name, $check at the $corner_name($corner)"
puts $report ""
puts $report "Top:  $top_source"
puts $report "Tile: $tile_source"
if {$estimate} {
    puts $report ""
    puts $report "ESTIMATE: the top is timed from its $top_stage database, not the final one."
}
puts $report ""
puts $report "[llength $registers] registers and [expr {[dict size $loop_cells] - [llength $registers]}] cells of adder, saturation and reload"
puts $report ""
puts $report [join $lines \n]
puts $report ""
close $report
report_checks -from $clock_pins -to $data_pins -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout input_pin net} -digits 3 >> $report_file
report_checks -from $clock_pins -to $data_pins -path_delay $side -group_path_count 16 \
    -endpoint_path_count 1 -format end -digits 3 >> $report_file

set summary [open $::env(TIMING_DIR)/weight_loop_$corner.txt w]
if {$corner eq "slow"} {
    puts $summary "Weight loop $name, [llength $registers] registers and [expr {[dict size $loop_cells] - [llength $registers]}] cells"
    puts $summary "Top:  $top_source"
    puts $summary "Tile: $tile_source"
    if {$estimate} {
        puts $summary "ESTIMATE: the top is timed from its $top_stage database, not the final one."
    }
    if {[llength $newer]} {
        puts $summary "NOTE: [join $newer {, }] of the top [expr {[llength $newer] > 1 ? "are" : "is"}] newer than the database timed here."
    }
    puts $summary ""
}
puts $summary "At the $corner_name($corner)"
puts $summary [join $lines \n]
puts $summary ""
close $summary
