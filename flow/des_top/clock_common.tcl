# des_top clock tree: arrivals and tree walks shared by the clock stage and the trim at global route

# The tiles' clock pins, and the latency that a tile's own tree adds behind
# its pin at the slow corner. Flat timing of the routed top on both levels'
# sign-off parasitics, with the pin driven by its clock buffer, measured
# 1.16 ns on tile run 5 and 1.064 ns on tile run 7, the first built at
# 6.25 ns. The small leaf inverters of tile run 10 add 0.06 ns, measured on
# the tile alone against run 9. Flat timing fails when the tiles stray from
# this value.
set tile_pins {u_tile0/clk u_tile1/clk u_tile2/clk u_tile3/clk}
set tile_latency 1.12

# Clock arrival at a pin, midway between early and late, at the slow corner
proc arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin_name]]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin_name: $text"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pin_names} {
    set total 0.0
    foreach pin $pin_names {
        set total [expr {$total + [arrival $pin]}]
    }
    expr {$total / [llength $pin_names]}
}

# Tree nets
# A tree is walked from a root net through its buffers, inverters and delay
# cells down to the flip-flops' clock pins.
proc fanout_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [$out getNet]
                }
            }
        }
    }
    return $found
}

proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [concat [lrange $pending 1 end] [fanout_cells $net]]
        lappend nets $net
    }
    return $nets
}

proc tree_sinks {root} {
    set pins {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::env(SCAN_CELL)]} {
                lappend pins [[$iterm getInst] getName]/CLK
            }
        }
    }
    return $pins
}

# Clock pins of the top's own flip-flops, SRAMs and tiles left out
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}


# Clock gates of the core clock
# A gate's clock pin is traced up through the tree's buffers, so that the
# register clock's gate is left out once its tree is built.
proc clock_source_net {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    error "no clock source within 64 cells of [$net getName]"
}

proc core_clock_gates {} {
    set gates {}
    set register_clock [[$::block findBTerm s_axil_aclk] getNet]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [clock_source_net [[$inst findITerm CLK] getNet]] ne $register_clock} {
            lappend gates $inst
        }
    }
    return $gates
}

# Flip-flops that trade data with an SRAM: those on any of its signal pins
proc sram_register_pins {sram} {
    set pins {}
    foreach pin_iterm [$sram getITerms] {
        set net [$pin_iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$pin_iterm getMTerm] getName] eq "A_CLK"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $sram && [$inst getMaster] eq [[ord::get_db] findMaster $::env(SCAN_CELL)]} {
                lappend pins [$inst getName]/CLK
            }
        }
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
        error "[$sram getName] has no register at its pins"
    }
    return $pins
}

proc sram_lead {pins sram_pin} {
    expr {[mean_arrival $pins] - [arrival $sram_pin]}
}
