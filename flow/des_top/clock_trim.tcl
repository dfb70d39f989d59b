# des_top clock trim on the routed, extracted design
#
# The clock stage balances the tree on placement estimates, which miss the
# routed clock wires by up to 0.3 ns, and not by the same amount on every
# branch. The clock gates, the tiles and the SRAM clocks are therefore aimed
# early there, and trimmed here in rounds of an engineering change: extract,
# measure at the slow corner, add small buffers where a branch is early,
# place them with every other cell locked, and route the touched nets again.
#   - each clock gate's registers to within 0.05 ns of the ungated mean,
#   - the tiles (clock pin plus the tile's own latency) to within 0.07 ns of
#     the ungated mean, all four alike, since a step there is 0.12 ns,
#   - each SRAM clock to at most 0.37 ns ahead of the registers that capture
#     its read data and launch its inputs,
#   - every register that captures an SRAM's read data at least
#     CLOCK_READ_LEAD behind the SRAM's clock.
# A late clock gate, or an SRAM clock whose lead is under 0.23 ns, loses one
# of the delay cells that stand in front of its pin alone (antenna diodes
# on the net aside).

source flow/des_top/clock_common.tcl
set block [ord::get_db_block]

set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set trim_spef $::env(OUTPUT_NAME)_trim.spef

# Extraction as the sign-off run does it: the kit's resistance per cut, and
# the nominal capacitance times 1.12 at the slow corner and 0.88 at the fast
# one. With the nominal extraction alone, three SRAM leads that met 0.4 ns
# here came out at 0.40 to 0.44 ns in flat timing on sign-off's parasitics.
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc scaled_spef {factor} {
    set in [open $::trim_spef]
    set text [read $in]
    close $in
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" text]} {
        error "no capacitance unit of 1 PF in $::trim_spef"
    }
    set name [file rootname $::trim_spef]_$factor.spef
    set out [open $name w]
    puts -nonewline $out $text
    close $out
    return $name
}
proc extract {{corners slow}} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::trim_spef
    read_spef -corner slow [scaled_spef 1.12]
    if {"fast" in $corners} {
        read_spef -corner fast [scaled_spef 0.88]
    }
}

proc sram_instances {} {
    set srams {}
    foreach inst [$::block getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            lappend srams $inst
        }
    }
    return $srams
}

# The registers that capture an SRAM's read data or launch its inputs, as
# flat timing counts them: through the hold cells in front of the inputs
# and any logic. Counted only at the SRAM's pins, the launch registers
# behind hold cells were left out, and u_window0's lead read 0.235 ns here
# against 0.197 ns in flat timing, under its 0.2 ns floor.
proc sram_partner_pins {sram} {
    set name [$sram getName]
    set pins {}
    set outputs [get_pins -quiet -filter "direction == output" $name/*]
    set inputs [get_pins -quiet -filter "direction == input" $name/*]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $name/A_CLK]
    foreach pin [concat [get_fanout -from $outputs -endpoints_only] [get_fanin -to [get_pins $inputs] -startpoints_only]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $cell ref_name] eq $::env(SCAN_CELL)} {
            dict set pins [get_full_name $cell]/CLK 1
        }
    }
    if {![dict size $pins]} {
        error "$name has no register at its pins"
    }
    return [dict keys $pins]
}

# The registers whose D pin an SRAM's read data drives
proc sram_capture_pins {sram} {
    set pins {}
    foreach pin_iterm [$sram getITerms] {
        set net [$pin_iterm getNet]
        if {$net eq "NULL" || ![string match A_DOUT* [[$pin_iterm getMTerm] getName]]} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $sram && [[$other getMTerm] getName] eq "D"} {
                lappend pins [$inst getName]/CLK
            }
        }
    }
    return [lsort -unique $pins]
}

proc gated_groups {} {
    set groups {}
    foreach gate [core_clock_gates] {
        dict set groups [$gate getName] [tree_sinks [[$gate findITerm GCLK] getNet]]
    }
    return $groups
}

proc free_pins {groups} {
    set gated [concat {*}[dict values $groups]]
    set free {}
    foreach pin [register_pins clk] {
        if {$pin ni $gated} {
            lappend free $pin
        }
    }
    return $free
}

# The measure of every branch against the ungated registers
proc measure {round} {
    set groups [gated_groups]
    set free [free_pins $groups]
    set free_mean [mean_arrival $free]
    set arrivals [lsort -real [lmap pin $free {arrival $pin}]]
    puts [format "clock trim %d: ungated registers %.3f ns mean, %.3f to %.3f ns" $round $free_mean \
        [lindex $arrivals 0] [lindex $arrivals end]]
    set offsets {}
    dict for {gate pins} $groups {
        dict set offsets gate:$gate [expr {[mean_arrival $pins] - $free_mean}]
    }
    dict set offsets tiles [expr {[mean_arrival $::tile_pins] + $::tile_latency - $free_mean}]
    foreach sram [sram_instances] {
        dict set offsets sram:[$sram getName] [sram_lead [sram_partner_pins $sram] [$sram getName]/A_CLK]
    }
    dict for {name value} $offsets {
        puts [format "clock trim %d: %-46s %+.3f ns" $round $name $value]
    }
    return $offsets
}

# One change: a buffer ahead of the given load pins. The net that fed them
# and the new net are both routed again.
proc add_cell {cell load_pins name} {
    foreach pin $load_pins {
        lappend ::touched [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] -buffer_name $name]
    lappend ::touched [get_full_name [get_nets -of_objects [get_pins [lindex $load_pins 0]]]]
    lappend ::trim_cells [get_full_name $inst]
}

# The delay cells in front of a pin alone, walked up from the pin while each
# driver is a clock delay or trim cell that feeds nothing else
proc private_chain {inst_name pin_name} {
    set chain {}
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [lsearch -all -inline -not -regexp [lmap other [$net getITerms] {[[$other getInst] getMaster] getName}] {antenna}]] != 2} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![regexp {^clock_(gate|sram|trim)_} [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
    return $chain
}

# Take out the chain cell whose delay comes nearest above what is wanted,
# or the largest if none reaches it.
proc remove_delay {chain wanted} {
    set best ""
    set best_delay 0.0
    foreach inst $chain {
        set delay [expr {[arrival [$inst getName]/X] - [arrival [$inst getName]/A]}]
        if {$best eq "" || ($delay >= $wanted - 0.03 && ($best_delay < $wanted - 0.03 || $delay < $best_delay))
                || ($best_delay < $wanted - 0.03 && $delay > $best_delay)} {
            set best $inst
            set best_delay $delay
        }
    }
    set in_net [[$best findITerm A] getNet]
    set out_net [[$best findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $in_net
            $load setDoNotTouch $kept
        }
    }
    lappend ::touched [$in_net getName]
    set ::trim_cells [lsearch -all -inline -not -exact $::trim_cells [$best getName]]
    puts [format "clock trim: %s (%s, %.3f ns) taken out" [$best getName] [[$best getMaster] getName] $best_delay]
    $best setDoNotTouch 0
    odb::dbInst_destroy $best
    odb::dbNet_destroy $out_net
}

set trim_cells {}
set ways {}
for {set round 1} {$round <= 8} {incr round} {
    extract
    set offsets [measure $round]
    set changes {}
    set removals {}
    dict for {name value} $offsets {
        lassign [split $name :] kind object
        # A branch is moved one way only, so that a step larger than its
        # band cannot swing it back and forth.
        set way [expr {[dict exists $ways $name] ? [dict get $ways $name] : ""}]
        if {$kind eq "gate" && $value > 0.05 && $way ne "later" && [llength [set chain [private_chain $object CLK]]]} {
            lappend removals [list $chain $value]
            dict set ways $name earlier
        } elseif {$kind eq "sram" && $value < 0.23 && $way ne "later" && [llength [set chain [private_chain $object A_CLK]]]} {
            lappend removals [list $chain [expr {0.3 - $value}]]
            dict set ways $name earlier
        } elseif {$way eq "earlier"} {
            continue
        } elseif {$kind eq "gate" && $value < -0.05} {
            lappend changes [list [expr {$value < -0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}] [list $object/CLK] clock_trim_gate]
            dict set ways $name later
        } elseif {$kind eq "tiles" && $value < -0.07} {
            foreach pin $::tile_pins {
                lappend changes [list sg13g2_buf_4 [list $pin] clock_trim_tile]
            }
            dict set ways $name later
        } elseif {$kind eq "sram" && $value > 0.37} {
            lappend changes [list sg13g2_buf_8 [list $object/A_CLK] clock_trim_sram]
            dict set ways $name later
        }
    }

    # Read data registers
    # The lead above is taken against the mean of all registers at the
    # SRAM's pins, which can hide one early leaf among the capture
    # registers. On the first layout of the core reset's hold stages one
    # leaf of u_vector0's column came 0.06 ns behind the SRAM's clock, and
    # the read missed the 0.25 ns setup floor by 0.04 ns. Such registers get
    # a buffer of their own, one for the early registers of each leaf.
    foreach sram [sram_instances] {
        set sram_arrival [arrival [$sram getName]/A_CLK]
        set early {}
        foreach pin [sram_capture_pins $sram] {
            if {[arrival $pin] - $sram_arrival < $::env(CLOCK_READ_LEAD)} {
                dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
            }
        }
        dict for {net pins} $early {
            puts [format "clock trim %d: read:%s %d registers on %s under %.2f ns" $round [$sram getName] \
                [llength $pins] $net $::env(CLOCK_READ_LEAD)]
            lappend changes [list sg13g2_buf_2 $pins clock_trim_read]
        }
    }

    if {![llength $changes] && ![llength $removals]} {
        puts "clock trim $round: every branch within its bounds, or nothing left to change"
        break
    }
    if {$round == 8} {
        puts "clock trim: stopped after seven rounds with [expr {[llength $changes] + [llength $removals]}] changes still wanted"
        break
    }

    global_route -start_incremental
    set touched {}
    foreach removal $removals {
        remove_delay {*}$removal
    }
    # Every placed cell stays where it is.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach change $changes {
        add_cell {*}$change
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/9_route_trim_drc.rpt
    puts "clock trim $round: [llength $changes] cells added, [llength $removals] taken out"
}
foreach name $trim_cells {
    set_dont_touch [get_cells $name]
}

# Hold after the trim
# The trim moves clock arrivals that the hold repair at global route counted
# on, above all at the SRAMs' inputs, so hold is repaired again on the
# extracted design at both corners. The incremental global route takes up
# every net that the repair changed.
extract {slow fast}
puts [format "clock trim: hold slack %.3f ns before the repair" [worst_slack -min]]
global_route -start_incremental

# Loads on the extracted wires
# The global route's estimate can miss a long detailed route by a third:
# on the wide outline a buf_1 that the downsizing at global route had left
# came out at 342 fF of its 300 fF limit. The repair here sees the wires as
# sign-off does.
repair_design -cap_margin $::env(CAP_MARGIN)

# Surplus hold cells
# Hold cells put in before the trim were sized on clock estimates, and some
# now hold far more than they must. On top run 21 the register-port crossing
# into u_reg_file.command_address carried 2.3 ns of them at the slow corner
# with 0.475 ns of hold to spare, and missed setup in flat timing. A hold
# cell on a path with under SURPLUS_SETUP ns of setup slack is taken out
# when the path's hold slack, less its own delay at the fast corner, still
# keeps the hold margin. One at a time, so that each sees the others gone.
proc fast_delay {inst} {
    set delays {}
    foreach edge {rise fall} {
        set in [get_property [get_pins [get_full_name $inst]/A] arrival_min_$edge]
        set out [get_property [get_pins [get_full_name $inst]/X] arrival_min_$edge]
        if {[string is double -strict $in] && [string is double -strict $out]} {
            lappend delays [expr {$out - $in}]
        }
    }
    if {![llength $delays]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$delays]
}
set candidates {}
foreach inst [get_cells -quiet hold*] {
    set setup [get_property [get_pins [get_full_name $inst]/X] slack_max]
    if {[string is double -strict $setup] && $setup < $::env(SURPLUS_SETUP)} {
        lappend candidates [list $setup [get_full_name $inst]]
    }
}
set removed 0
foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set inst [get_cells -quiet $name]
    if {![llength $inst] || [llength [get_pins -quiet $name/A]] != 1 || [llength [get_pins -quiet $name/X]] != 1} {
        continue
    }
    set hold [get_property [get_pins $name/X] slack_min]
    set delay [fast_delay $inst]
    if {![string is double -strict $hold] || $delay eq ""} {
        continue
    }
    if {$hold - $delay >= $::env(TRIM_HOLD_MARGIN)} {
        remove_buffers $name
        incr removed
    }
}
puts [format "clock trim: %d of %d hold cells on setup-critical paths taken out" $removed [llength $candidates]]

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The core clock's outputs count their budgets from the mean clock arrival
# of the top's own registers. Seen flat, with the tiles' registers in the
# mean, that reference lay up to 0.22 ns later at the fast corner, and the
# stream outputs missed hold by 0.03 ns there. Their hold is therefore
# repaired with a minimum external delay of minus OUTPUT_HOLD_ALLOWANCE, which
# asks the data to stay that much longer after the reference edge, and the
# constraints are read again afterwards.
set_output_delay {*}$::outside -min [expr {-$::env(OUTPUT_HOLD_ALLOWANCE)}] [get_ports $::core_outputs]

# The reset pins' paths into their synchronisers have no hold check in func,
# but shift times them as inputs with a minimum delay of 0, the same as the
# func constraints give them. With the exception lifted for this repair,
# shift keeps the hold margin there too (top run 15 read 0.002 ns).
unset_path_exceptions -hold -from [get_ports $::reset_ports] -to $::first_stages

# Setup before hold
# At 6.25 ns the register-port crossings, which carry the 0.31 ns pin offset
# in both checks, and m_axis_tready into the 64 skid registers came out with
# under 0.05 ns once the trim's hold cells were in (top run 20). Setup is
# therefore repaired on the extracted design first, and the hold repair then
# keeps it.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TRIM_HOLD_MARGIN)
read_sdc $::env(SDC_FILE)
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/9_route_trim_drc.rpt
extract {slow fast}
puts [format "clock trim: hold slack %.3f ns after the repair" [worst_slack -min]]
file delete $trim_spef [file rootname $trim_spef]_1.12.spef [file rootname $trim_spef]_0.88.spef
