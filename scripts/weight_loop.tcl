# Weight loop of the subtraction unit at one corner: setup, hold, edges and exceptions

source scripts/flat_open.tcl

# Parasitics
# The report stands for the released layout only on the sign-off run's
# extraction of each corner. LOOP_PARASITICS=nominal lets it run on
# whatever flat-inputs found, and the report says which.
set asked $::env(LOOP_PARASITICS)
if {$asked ni {signoff nominal}} {
    error "LOOP_PARASITICS is $asked, not signoff or nominal"
}
foreach level {top tile} {
    set kind [dict get {signoff sign-off nominal nominal estimate estimated} [set ${level}_parasitics]]
    if {$asked eq "signoff" && $kind ne "sign-off"} {
        error "the $level is timed on $kind parasitics ([set ${level}_spef($corner)]), since its sign-off run is missing or judged another final DEF. Run the level's sign-off, or set LOOP_PARASITICS=nominal."
    }
    set parasitics_line($level) [format "%-16s %s, %s" "[string totitle $level] parasitics:" $kind [set ${level}_spef($corner)]]
}
append parasitics_line(tile) ", in each of the [llength $tiles] tiles"

set lines {}
proc line {passed item text} {
    lappend ::lines [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# Loop registers
# The 16 bits of w, under the name that synthesis keeps for the register.
set name $::env(LOOP_REGISTER)
set registers {}
set bits {}
foreach cell [all_registers -cells -edge_triggered] {
    set full_name [get_full_name $cell]
    if {[string match "${name}\\\[*" $full_name]
            && [regexp {^\[(\d+)\]} [string range $full_name [string length $name] end] -> bit]} {
        lappend registers $cell
        dict set bits $full_name $bit
    }
}
if {[llength $registers] != 16} {
    error "found [llength $registers] registers of $name, expected the 16 bits of the weight"
}
if {[lsort -integer -unique [dict values $bits]] ne [lsort -integer [dict values $bits]]
        || [lindex [lsort -integer [dict values $bits]] end] != 15} {
    error "the registers of $name are not bits 0 to 15: [lsort -integer [dict values $bits]]"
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
# These are the cells that the register outputs reach and that feed the
# register inputs: the adder, the saturation, the reload multiplexer, and the
# registers that take w and give it back a cycle later, such as the holding
# register.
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
set loop_masters {}
set other_registers 0
dict for {cell_name -} $loop_cells {
    set cell [get_cells $cell_name]
    dict set loop_masters [get_property $cell ref_name] 1
    if {![dict exists $bits $cell_name] && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
        incr other_registers
    }
}

# Paths and edges
# Every start that reaches the register inputs is timed on its own, so an
# exception that spares the worst path but relaxes another one still shows.
# A setup check must fall on the edge after the launch and a hold check on
# the launching edge itself, and the capture must be a rising edge of clk,
# not a path delay bound.
set period [get_property [get_clocks clk] period]
set starts [get_fanin -to $data_pins -startpoints_only]

proc timed_paths {side} {
    set expected [expr {$side eq "max" ? $::period : 0.0}]
    set paths {}
    set untimed {}
    foreach from $::starts {
        with_output_to_variable text {
            report_checks -from $from -to $::data_pins -path_delay $side -group_path_count 64 \
                -endpoint_path_count 1 -format full -digits 3
        }
        set blocks [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end]
        if {[llength $blocks] == 0} {
            lappend untimed [get_full_name $from]
        }
        foreach block $blocks {
            if {![regexp {^\s*(\S+)} $block -> start] || ![regexp {Endpoint:\s+(\S+)} $block -> end]} {
                error "unreadable path in the report:\n$block"
            }
            if {![regexp {\n\s*(-?[\d.]+)\s+slack \(} $block -> slack]} {
                error "no slack in the path to $end"
            }
            if {![dict exists $::bits $end]} {
                error "path to $end, which is not a bit of the weight"
            }
            set edges [regexp -all -inline {\n\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $block]
            set problem ""
            if {[llength $edges] != 8 || [regexp {(max|min)_delay} $block]} {
                set problem "has no clock capture"
            } elseif {[lindex $edges 2] ne "clk" || [lindex $edges 6] ne "clk"
                    || [lindex $edges 3] ne "rise" || [lindex $edges 7] ne "rise"} {
                set problem "is launched by [lindex $edges 2] ([lindex $edges 3]) and captured by [lindex $edges 6] ([lindex $edges 7])"
            } else {
                set separation [expr {[lindex $edges 5] - [lindex $edges 1]}]
                if {abs($separation - $expected) > 0.001} {
                    set problem [format "is captured %.3f ns after launch" $separation]
                }
            }
            lappend paths [dict create start $start bit [dict get $::bits $end] slack $slack problem $problem]
        }
    }
    return [list $paths $untimed]
}

proc bit_name {start} {
    if {[dict exists $::bits $start]} {
        return "w\[[dict get $::bits $start]\]"
    }
    return $start
}

proc judge {check side} {
    lassign [timed_paths $side] paths untimed
    set loop {}
    set any {}
    set problems {}
    foreach path $paths {
        set bit [dict get $path bit]
        if {![dict exists $any $bit] || [dict get $path slack] < [dict get $any $bit slack]} {
            dict set any $bit $path
        }
        if {[dict exists $::bits [dict get $path start]]
                && (![dict exists $loop $bit] || [dict get $path slack] < [dict get $loop $bit slack])} {
            dict set loop $bit $path
        }
        if {[dict get $path problem] ne ""} {
            lappend problems "the path to w\[$bit\] from [bit_name [dict get $path start]] [dict get $path problem]"
        }
    }

    line [expr {[dict size $loop] == 16}] "$check paths" "[dict size $loop] of 16 bits reached from the loop"
    foreach {item paths_of} [list slack $loop inputs $any] {
        set worst ""
        dict for {bit path} $paths_of {
            if {$worst eq "" || [dict get $path slack] < [dict get $paths_of $worst slack]} {
                set worst $bit
            }
        }
        if {$worst eq ""} {
            line 0 "$check $item" "no timed path"
            continue
        }
        set slack [dict get $paths_of $worst slack]
        set text [format "%+.3f ns, worst to w\[%d\] from %s" $slack $worst [bit_name [dict get $paths_of $worst start]]]
        if {$item eq "slack"} {
            line [expr {$slack >= 0}] "$check slack" $text
        } elseif {[llength $untimed]} {
            line 0 "$check inputs" "[llength $untimed] of [llength $::starts] starts have no timed path, first [lindex $untimed 0]"
        } else {
            line [expr {$slack >= 0}] "$check inputs" "$text, [llength $paths] paths from [llength $::starts] starts"
        }
    }

    if {[llength $problems]} {
        set edge_text "[llength $problems] of [llength $paths] paths differ, first [lindex $problems 0]"
    } elseif {$side eq "max"} {
        set edge_text [format "every capture one period (%.3f ns) after its launch" $::period]
    } else {
        set edge_text "every capture on the launching edge"
    }
    line [expr {[llength $problems] == 0 && [llength $paths] > 0}] "$check edges" $edge_text

    # Endpoint table
    set table [list [format "%-5s %9s  %-6s %9s  %s" bit "loop (ns)" from "any (ns)" "from"] \
        [string repeat - 72]]
    for {set bit 0} {$bit < 16} {incr bit} {
        set row [list w\[$bit\]]
        foreach paths_of [list $loop $any] {
            if {[dict exists $paths_of $bit]} {
                lappend row [format %+.3f [dict get $paths_of $bit slack]] [bit_name [dict get $paths_of $bit start]]
            } else {
                lappend row "none" "-"
            }
        }
        lappend table [format "%-5s %9s  %-6s %9s  %s" {*}$row]
    }
    return $table
}

set table(setup) [judge setup max]
set table(hold) [judge hold min]

# Exceptions
# The constraints as the timer holds them are written back, and every
# exception and constant is matched against the loop's cells, their pins,
# nets and masters, and the loop's clock. An exception without an object
# covers every path.
set written $::env(TIMING_DIR)/weight_loop_$corner.sdc
write_sdc $written
set channel [open $written]
set commands [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel

set readback {}
set touching {}
foreach command $commands {
    if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis)\M} $command -> kind]} continue
    regsub -all {\{[^\}]*\}} $command {} bare_command
    foreach {match query} [regexp -all -inline {\[(\w+)} $bare_command] {
        if {$query ni {list get_pins get_cells get_nets get_clocks get_ports get_lib_cells get_lib_pins}} {
            error "cannot read the objects of this constraint: $command"
        }
    }
    set objects [regexp -all -inline {get_(pins|cells|nets|clocks|ports|lib_cells|lib_pins)\s+(?:-\w+\s+)*(\{[^\}]*\}|[^\s\]]+)} $command]
    set names {}
    set hit [expr {[llength $objects] == 0}]
    foreach {match type group} $objects {
        foreach object [string trim $group "{}"] {
            lappend names $object
            switch $type {
                pins {
                    set found [dict exists $loop_cells [string range $object 0 [string last / $object]-1]]
                }
                cells {
                    set found [dict exists $loop_cells $object]
                }
                nets {
                    set found 0
                    foreach cell [get_cells -quiet -of_objects [get_nets -quiet $object]] {
                        set found [expr {$found || [dict exists $loop_cells [get_full_name $cell]]}]
                    }
                }
                clocks {
                    set found [expr {$object eq "clk"}]
                }
                ports {
                    set found 0
                }
                lib_cells {
                    set found [dict exists $loop_masters [lindex [split $object /] end]]
                }
                lib_pins {
                    set found [dict exists $loop_masters [lindex [split $object /] end-1]]
                }
            }
            if {$found} {
                set hit 1
            }
        }
    }
    if {[llength $names] == 0} {
        set names "every path"
    }
    regsub -all {\[get_\w+\s+(?:-\w+\s+)*\{?([^\]\}]*)\}?\]} $command {\1} object_text
    set object_text [regsub -all {\s+} [string map {{[list } {} {]} {}} $object_text] " "]
    set object_text [string trim [string range $object_text [string length $kind] end]]
    if {[string length $object_text] > 200} {
        set object_text "[string range $object_text 0 196]..."
    }
    lappend readback [format "%-5s %-18s %s" [expr {$hit ? "LOOP" : "clear"}] $kind $object_text]
    if {$hit} {
        lappend touching "$kind on [lindex $names 0]"
    }
}
line [expr {[llength $touching] == 0}] "exceptions" [expr {[llength $touching]
    ? "[llength $touching] of [llength $readback] reach the loop, first [lindex $touching 0]"
    : "none of the [llength $readback] exceptions and constants reaches the loop's [dict size $loop_cells] cells"}]

# Worst paths in full
# The loop's worst path of each check with its clock tree, and the worst
# path from any other start when that one is worse.
set full_paths {}
foreach {check side} {setup max hold min} {
    with_output_to_variable loop_text {
        report_checks -from $clock_pins -to $data_pins -path_delay $side -format full_clock_expanded \
            -fields {slew cap fanout input_pin net} -digits 3
    }
    with_output_to_variable any_text {
        report_checks -to $data_pins -path_delay $side -format full_clock_expanded \
            -fields {slew cap fanout input_pin net} -digits 3
    }
    if {![regexp {Startpoint:\s+(\S+)} $loop_text] || ![regexp {Startpoint:\s+(\S+)} $any_text -> any_start]} {
        error "no $check path into the register"
    }
    lappend full_paths "[string totitle $check], the loop's worst path" $loop_text
    if {![dict exists $bits $any_start]} {
        lappend full_paths "[string totitle $check], the worst path into the register, from another start" $any_text
    }
}

# Summary
set corner_file $::env(TIMING_DIR)/weight_loop_$corner.txt
set summary [open $corner_file w]
puts $summary "Weight loop $name, [llength $registers] registers and [expr {[dict size $loop_cells] - [llength $registers]}] cells between their outputs and inputs, $other_registers of them registers"
puts $summary "Top:  $top_source"
puts $summary "Tile: $tile_source"
if {$estimate} {
    puts $summary "ESTIMATE: the top is timed from its $top_stage database, not the final one."
}
if {[llength $newer]} {
    puts $summary "NOTE: [join $newer {, }] of the top [expr {[llength $newer] > 1 ? "are" : "is"}] newer than the database timed here."
}
puts $summary ""
puts $summary "At the $corner_name($corner)"
puts $summary $parasitics_line(top)
puts $summary $parasitics_line(tile)
puts $summary ""
puts $summary [join $lines \n]
puts $summary ""
puts $summary "Exceptions and constants read back from $written"
puts $summary [join $readback \n]
puts $summary ""
foreach check {setup hold} {
    puts $summary "[string totitle $check] slack of each bit, from the loop and from any start"
    puts $summary [join $table($check) \n]
    puts $summary ""
}
close $summary

# Report
set report [open $::env(TIMING_DIR)/weight_loop_$corner.rpt w]
set channel [open $corner_file]
puts -nonewline $report [read $channel]
close $channel
foreach {title text} $full_paths {
    puts $report $title
    puts $report ""
    puts $report [string trim $text \n]
    puts $report ""
}
close $report
