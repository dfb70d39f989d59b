# Flat timing across the hierarchy, with insertion delay, skew and SRAM clock offsets

source scripts/flat_open.tcl

set summary_file $::env(TIMING_DIR)/flat_$corner.txt
set summary [open $summary_file.part w]
proc line {verdict item text} {
    puts $::summary [format "%-5s %-28s %s" $verdict $item $text]
}

# Sources
if {$corner eq "slow"} {
    puts $summary "Flat timing of des_top with its four tiles, functional mode"
    puts $summary ""
    puts $summary "Top:  $top_source"
    puts $summary "Tile: $tile_source"
    if {$estimate} {
        puts $summary ""
        puts $summary "ESTIMATE: the top is timed from its $top_stage database, not the final one, so every figure below is an estimate."
    }
    if {[llength $newer]} {
        puts $summary "NOTE: [join $newer {, }] of the top [expr {[llength $newer] > 1 ? "are" : "is"}] newer than the database timed here."
    }
}
puts $summary ""
puts $summary "At the $corner_name($corner)"

# Slack
set report $::env(TIMING_DIR)/flat_$corner.rpt
if {$corner eq "slow"} {
    set side max
    set check setup
} else {
    set side min
    set check hold
}
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
line [expr {$worst >= 0 ? "PASS" : "FAIL"}] $check [format "WNS %+.3f ns, TNS %.3f ns" $worst $total]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report

# Port paths with the common clock path credited
# A port budget counts from the clock arrival at a reference register, and
# this timer gives such a path no credit for the clock path that the
# reference register and the path's own register share: it takes the one's
# late and the other's early delay over the whole of it. Between registers
# it credits that clock reconvergence pessimism, and so does sign-off's
# timer on port paths too. This reading adds the credit to the worst paths
# that begin or end at a port: the arrival of the last pin that both clock
# paths pass, late in the one and early in the other, read from the path's
# own report. The raw reading above stays as it is.
source scripts/flat_credit.tcl
if {$corner eq "slow"} {
    set ports [concat [all_inputs] [all_outputs]]
    set credited {}
    foreach path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set at_port [expr {[get_property $start is_port] || [get_property $end is_port]}]
        set credit 0.0
        if {$at_port} {
            with_output_to_variable text {report_checks -from $start -to $end -path_delay max -format full_clock_expanded -digits 3}
            set credit [common_path_credit $text]
        }
        lappend credited [list [expr {$slack + $credit}] $slack $credit [get_full_name $start] [get_full_name $end]]
    }
    if {[llength $credited]} {
        lassign [lindex [lsort -real -index 0 $credited] 0] worst_credited raw credit from to
        line [expr {$worst_credited >= 0 ? "PASS" : "FAIL"}] "setup, ports credited" \
            [format "WNS %+.3f ns (%+.3f raw, %.3f common clock path credited), %s to %s, over the %d worst endpoints" \
                $worst_credited $raw $credit $from $to [llength $credited]]
        set credit_file [open $::env(TIMING_DIR)/flat_port_credit.txt w]
        foreach entry [lsort -real -index 0 $credited] {
            puts $credit_file [format "%+.3f %+.3f %.3f %s %s" {*}$entry]
        }
        close $credit_file
    } else {
        line FAIL "setup, ports credited" "no timed path found"
    }
}

# Register-port handshake
# The constraints carry the tolerated offset between the two clock pins, so
# the least slack of each crossing is what is left beyond it.
foreach {from to} {s_axil_aclk clk clk s_axil_aclk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        line FAIL "$from to $to" "no timed path found"
        continue
    }
    set least [get_property [lindex $paths 0] slack]
    line [expr {$least >= 0 ? "PASS" : "FAIL"}] "$from to $to" [format "%s slack %+.3f ns with the 0.31 ns pin offset" $check $least]
}

# Clock sinks
# Every edge-triggered register and every SRAM clock pin, in the tiles too.
# A sink's arrival is taken midway between its early and late values, so the
# derates do not count as skew.
set sinks [all_registers -clock_pins -edge_triggered]
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $srams]} {
    error "no SRAM found at the top"
}
foreach sram $srams {
    lappend sinks [get_pins [get_full_name $sram]/A_CLK]
}

set unclocked {}
set arrivals {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[info exists arrival($name)]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {![string is double -strict $early] || ![string is double -strict $late] || [llength $clocks] != 1} {
        lappend unclocked $name
        continue
    }
    set arrival($name) [expr {($early + $late) / 2.0}]
    set register_pin([get_full_name [get_cells -of_objects $pin]]) $name
    dict lappend arrivals [get_name [lindex $clocks 0]] $name
}

set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set sram_lead $::env(SRAM_LEAD)
set sram_tolerance $::env(SRAM_LEAD_TOLERANCE)

# Only the slow corner is held to the limits. The fast corner's figures are
# printed for reference.
set judged [expr {$corner eq "slow"}]
proc verdict {passed} {
    if {!$::judged} {
        return info
    }
    return [expr {$passed ? "PASS" : "FAIL"}]
}

if {!$tree_built} {
    line [verdict 0] "insertion delay, skew" "not measured: the top's clock tree is not built ($top_stage)"
    line [verdict 0] "SRAM clock offsets" "not measured: the top's clock tree is not built ($top_stage)"
} else {
    if {[llength $unclocked]} {
        line [verdict 0] "clock reach" "[llength $unclocked] sinks without one clock arrival, first [lindex $unclocked 0]"
    }

    # Insertion delay and skew
    dict for {clock pins} $arrivals {
        set ordered [lsort -real -index 0 [lmap pin $pins {list $arrival($pin) $pin}]]
        lassign [lindex $ordered 0] low first
        lassign [lindex $ordered end] high last
        set skew [expr {$high - $low}]
        line [verdict [expr {$high <= $insertion_limit}]] "insertion delay $clock" \
            [format "%.3f to %.3f ns over %d sinks, limit %.1f ns" $low $high [llength $pins] $insertion_limit]
        line [verdict [expr {$skew <= $skew_limit}]] "skew $clock" \
            [format "%.3f ns, limit %.1f ns (earliest %s, latest %s)" $skew $skew_limit $first $last]

        # Spread by group
        set groups {}
        foreach pin $pins {
            if {[regexp {^(u_tile\d+)/} $pin -> tile]} {
                dict lappend groups $tile $arrival($pin)
            } elseif {[string match */A_CLK $pin]} {
                dict lappend groups SRAMs $arrival($pin)
            } else {
                dict lappend groups "top registers" $arrival($pin)
            }
        }
        dict for {group times} $groups {
            line info "  $group" [format "%.3f to %.3f ns over %d sinks" \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
        }

        # Mean arrival at the port registers
        # The port budgets count from the mean arrival at the top's own
        # registers, and the integration notes tell the chip to clock its port
        # flip-flops at that time, so a drop-in grade must keep it at both
        # corners. A derivative for another chip (PORT_ARRIVAL_SLOW = record)
        # only records it, and that chip balances its ports against it.
        if {$clock eq "clk" && [dict exists $groups "top registers"]} {
            set times [dict get $groups "top registers"]
            set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
            set wanted $::env(PORT_ARRIVAL_[string toupper $corner])
            set tolerance $::env(PORT_ARRIVAL_TOLERANCE)
            if {$wanted eq "record"} {
                line info "  port register mean" [format "%.3f ns over %d registers, recorded for the chip" $mean [llength $times]]
            } else {
                line [expr {abs($mean - $wanted) <= $tolerance ? "PASS" : "FAIL"}] "  port register mean" \
                    [format "%.3f ns over %d registers, release 1.x %.2f +/- %.2f ns" $mean [llength $times] $wanted $tolerance]
            }
        } elseif {$clock eq "clk"} {
            line FAIL "  port register mean" "not measured: no top register on clk"
        }

        # Tile latency against the top's clock scripts
        # The top's tree and trim aim each tile's clock pin early by the
        # latency that clock_common.tcl gives, so a tile whose tree has
        # changed since must fail here.
        if {$clock eq "clk"} {
            set common [open flow/des_top/clock_common.tcl]
            set common_text [read $common]
            close $common
            if {![regexp {\nset tile_latency ([0-9.]+)} $common_text -> assumed]} {
                error "no tile_latency in flow/des_top/clock_common.tcl"
            }
            dict for {group times} $groups {
                if {![string match u_tile* $group]} continue
                set pin [get_pins $group/clk]
                set pin_arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
                set latency [expr {[::tcl::mathop::+ {*}$times] / [llength $times] - $pin_arrival}]
                line [verdict [expr {abs($latency - $assumed) <= $::env(TILE_LATENCY_TOLERANCE)}]] "  $group latency" \
                    [format "%.3f ns behind its clock pin, the top's clock scripts assume %.2f +/- %.2f ns" \
                    $latency $assumed $::env(TILE_LATENCY_TOLERANCE)]
            }
        }
    }

    # SRAM clock offsets
    # Each SRAM clock must lead the mean of the registers that capture its read
    # data and launch its inputs.
    foreach name [lsort [lmap sram $srams {get_full_name $sram}]] {
        set clock_pin $name/A_CLK
        set capture {}
        set outputs [get_pins -quiet -filter "direction == output" $name/*]
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[info exists register_pin($cell)] && $cell ne $name} {
                dict set capture $register_pin($cell) 1
            }
        }
        set launch {}
        set inputs {}
        foreach pin [get_pins -quiet -filter "direction == input" $name/*] {
            if {[get_full_name $pin] ne $clock_pin} {
                lappend inputs $pin
            }
        }
        foreach pin [get_fanin -to $inputs -startpoints_only] {
            set pin_name [get_full_name $pin]
            if {[info exists arrival($pin_name)] && $pin_name ne $clock_pin} {
                dict set launch $pin_name 1
            }
        }
        set captures [dict size $capture]
        set launches [dict size $launch]
        set partners [dict merge $capture $launch]
        if {![info exists arrival($clock_pin)] || $captures == 0 || $launches == 0} {
            line [verdict 0] "SRAM $name" "not measured: $captures capture and $launches launch registers found"
            continue
        }
        set sum 0.0
        foreach pin [dict keys $partners] {
            set sum [expr {$sum + $arrival($pin)}]
        }
        set lead [expr {$sum / [dict size $partners] - $arrival($clock_pin)}]
        line [verdict [expr {abs($lead - $sram_lead) <= $sram_tolerance}]] "SRAM $name" \
            [format "%.3f ns ahead of %d registers (%d capture, %d launch), target %.1f +/- %.1f ns" \
                 $lead [dict size $partners] $captures $launches $sram_lead $sram_tolerance]
    }
}

close $summary
file rename -force $summary_file.part $summary_file
