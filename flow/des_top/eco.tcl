# Functional ECO on the routed top
#
# The plan (scripts/eco_plan.py) lists the gates of the patched synthesis
# that the routed design lacks, the layout nets where they start, the new
# registers and the register inputs that move to the new logic. Every cell
# of the released layout stays where it is. Gates that are left driving
# nothing are removed, the new cells are placed in the free sites, the
# touched nets are routed again, and fill goes back in.

source flow/open_corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set plan_file [open $::env(ECO_PLAN)]
set plan {}
while {[gets $plan_file line] >= 0} {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend plan [split $line " "]
    }
}
close $plan_file

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the layout"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Nets of the plan
# A net that the plan names for the first time is a new one. Constants get
# a tie cell of their own at each pin.
set new_nets {}
set touched {}
set tie_count 0
proc plan_net {name} {
    if {[dict exists $::new_nets $name]} {
        return [dict get $::new_nets $name]
    }
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $name $net
    return $net
}
proc target_net {words} {
    lassign $words kind name
    if {$kind eq "net"} {
        set net [find_net $name]
        lappend ::touched [$net getName]
        return $net
    }
    if {$kind eq "const"} {
        set cell [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set pin [expr {$name ? "L_HI" : "L_LO"}]
        set tie [odb::dbInst_create $::block [$::db findMaster $cell] $::env(ECO_PREFIX)tie_$::tie_count]
        set net [plan_net $::env(ECO_PREFIX)tie_net_$::tie_count]
        [$tie findITerm $pin] connect $net
        lappend ::new_cells $tie
        incr ::tie_count
        return $net
    }
    return [plan_net [lindex $words 0]]
}

# Every released cell is locked, fill aside, which goes.
global_route -start_incremental
set locked {}
set fill_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_count
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
puts "eco: $fill_count fill cells taken out, [llength $locked] cells locked"

# Gates
set new_cells {}
foreach item $plan {
    lassign $item kind name master
    if {$kind eq "cell"} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$inst eq "NULL"} {
            error "could not add $name ($master)"
        }
        lappend new_cells $inst
    }
}
foreach item $plan {
    set kind [lindex $item 0]
    if {$kind in {pin leaf}} {
        lassign $item kind name pin
        [[find_inst $name] findITerm $pin] connect [target_net [lrange $item 3 end]]
    }
}

# Loads of a net, antenna diodes aside
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# A clock leaf of the sibling's tree with room for one more sink under the
# fan-out limit, the nearest to the sibling
proc clock_leaf {net location} {
    if {[loads $net] < $::env(ECO_MAX_FANOUT)} {
        return $net
    }
    regsub {_leaf_[0-9]+_} [$net getName] {_leaf_*_} pattern
    lassign $location x y
    set best NULL
    foreach other [$::block getNets] {
        if {![string match $pattern [$other getName]] || [loads $other] >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        foreach iterm [$other getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "NULL"} {
        error "no clock leaf like [$net getName] has room for another sink"
    }
    puts "eco: clock leaf [$best getName] in place of the full [$net getName]"
    return $best
}

# Registers
# A new register is the scan cell, with the clock, reset and scan enable of
# its sibling in the patched synthesis, and goes into the sibling's chain
# just ahead of it.
set old_nets {}
foreach item $plan {
    lassign $item kind name master sibling_name
    if {$kind ne "register"} {
        continue
    }
    set sibling [find_inst $sibling_name]
    set register [odb::dbInst_create $block [$db findMaster $::env(SCAN_CELL)] $name]
    lappend new_cells $register
    foreach pin {CLK RESET_B SCE} {
        set net [pin_net $sibling $pin]
        if {$pin eq "CLK"} {
            set net [clock_leaf $net [$sibling getLocation]]
        }
        [$register findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    set chain_net [pin_net $sibling SCD]
    [$sibling findITerm SCD] disconnect
    [$register findITerm SCD] connect $chain_net
    lappend touched [$chain_net getName]
    set q_net [plan_net [lindex $item 4]]
    [$register findITerm Q] connect $q_net
    [$sibling findITerm SCD] connect $q_net
    puts "eco: register $name added ahead of $sibling_name in its chain"
}

# Inputs that move to the new logic
foreach item $plan {
    lassign $item kind name pin
    if {$kind ne "input"} {
        continue
    }
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [target_net [lrange $item 3 end]]
}

# Gates left dead
# A gate whose outputs drive nothing is removed with the antenna diodes on
# its nets, and so on back to the registers.
set removed {}
set dead_nets 0
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net isSpecial] || [loads $net]} {
        lappend touched [$net getName]
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
            error "the dead net [$net getName] is driven by [$driver getName], which is no gate"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [[$iterm getNet] getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    set touched [lsearch -all -inline -not -exact $touched [$net getName]]
    odb::dbNet_destroy $net
    incr dead_nets
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed with $dead_nets dead nets: [lsort $removed]"

# Placement
# The new cells start at the middle of the pins that they reach.
foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other_inst getPlacementStatus] ne "NONE"} {
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        lassign [[$block getCoreArea] ll] x y
        set xs [list [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]]
        set ys [list [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]]
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Routing
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength [lsort -unique $touched]] layout nets and [dict size $new_nets] new nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
check_antennas

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
