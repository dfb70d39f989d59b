# des_top scan stitching: the top's own chains by clock and location

source flow/open.tcl
set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count [expr {$::env(SCAN_CHAINS) - $first_chain}]

# Scan flip-flops by clock domain
# The core clock's domain takes the first chains and the register clock's
# the last, as the chains are numbered in the specification.
set clock_order {clk s_axil_aclk}
set domain_of {}
foreach clock $clock_order {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] eq $::env(SCAN_CELL) && ![dict exists $domain_of [$inst getName]]} {
            dict set domain_of [$inst getName] $clock
        }
    }
}
set domains {}
foreach clock $clock_order {
    dict set domains $clock {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_CELL)} {
        continue
    }
    if {![dict exists $domain_of [$inst getName]]} {
        error "scan flip-flop [$inst getName] is in no clock domain"
    }
    dict lappend domains [dict get $domain_of [$inst getName]] $inst
}

# Chains for each domain
# Every domain first gets the chains that its size needs under the limit.
# The rest go one at a time to the domain whose chains are longest.
set chains_of {}
set used 0
dict for {clock flops} $domains {
    set needed [expr {max(1, ([llength $flops] + $limit - 1) / $limit)}]
    dict set chains_of $clock $needed
    incr used $needed
}
if {$used > $chain_count} {
    error "the domains need $used chains of at most $limit, and there are $chain_count"
}
for {} {$used < $chain_count} {incr used} {
    set longest ""
    set longest_length 0
    dict for {clock flops} $domains {
        set length [expr {double([llength $flops]) / [dict get $chains_of $clock]}]
        if {$length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# Drivers seen through repeaters
proc source_net {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc from_input_port {inst} {
    foreach pin {D RESET_B} {
        set net [source_net [[$inst findITerm $pin] getNet]]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
    }
    return 0
}

# Tile chains
# Chains 4t to 4t+3 run inside u_tile<t>, whose scan pins the RTL already
# wires to the top's ports, perhaps through buffers. Only that is checked.
for {set tile 0} {$tile < 4} {incr tile} {
    set inst [$block findInst u_tile$tile]
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 * $tile + $bit}]
        set tile_in [source_net [[$inst findITerm scan_in\[$bit\]] getNet]]
        set port_out [source_net [[$block findBTerm scan_out\[$chain\]] getNet]]
        if {$tile_in ne [[$block findBTerm scan_in\[$chain\]] getNet]
            || $port_out ne [[$inst findITerm scan_out\[$bit\]] getNet]} {
            error "chain $chain does not run from scan_in\[$chain\] through u_tile$tile to scan_out\[$chain\]"
        }
    }
}

# Order along a chain
# A chain runs up the west half of its column in serpentine rows and comes
# back down the east half, so both of its ends lie near the south edge.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops row_height upward} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $row_height}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Clock branches
# Until the tree is built, a gated flip-flop's clock net is the output of its
# clock gate, and every other flip-flop hangs on the clock port's net.
set branch_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_CELL)} {
        continue
    }
    set branch ""
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_s?lgcp} [[[$iterm getInst] getMaster] getName]]} {
            set branch [[$iterm getInst] getName]
        }
    }
    dict set branch_of [$inst getName] $branch
}

# Branches kept together
# A link between flip-flops behind different branches sees the derated tree
# below their branch point, and at the fast corner that needs more than a
# flip-flop's clock-to-output, so each such link takes hold cells. The
# registers of one clock gate therefore run consecutively, in the order that
# the serpentine gives them, and the gate's run stands where the middle of
# its registers falls along the path.
proc by_branch {order} {
    set units {}
    set groups {}
    set index 0
    foreach inst $order {
        set branch [dict get $::branch_of [$inst getName]]
        if {$branch eq ""} {
            lappend units [list $index [list $inst]]
        } else {
            dict lappend groups $branch [list $index $inst]
        }
        incr index
    }
    dict for {branch entries} $groups {
        set middle [lindex $entries [expr {[llength $entries] / 2}] 0]
        lappend units [list $middle [lmap entry $entries { lindex $entry 1 }]]
    }
    concat {*}[lmap unit [lsort -real -index 0 $units] { lindex $unit 1 }]
}

proc branch_changes {order} {
    set changes 0
    set previous [dict get $::branch_of [[lindex $order 0] getName]]
    foreach inst [lrange $order 1 end] {
        set branch [dict get $::branch_of [$inst getName]]
        if {$branch ne $previous} {
            incr changes
        }
        set previous $branch
    }
    return $changes
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [$site getHeight]
set chain $first_chain
set ordered_chains {}
dict for {clock flops} $domains {
    set columns [dict get $chains_of $clock]
    set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] { lindex $entry 1 }]

    # Columns by place, each clock gate's registers wholly in the column
    # that holds most of them
    set column_of {}
    set votes {}
    set index 0
    foreach inst $by_x {
        set column [expr {$index * $columns / [llength $by_x]}]
        dict set column_of [$inst getName] $column
        set branch [dict get $branch_of [$inst getName]]
        if {$branch ne ""} {
            set count [expr {[dict exists $votes $branch $column] ? [dict get $votes $branch $column] + 1 : 1}]
            dict set votes $branch $column $count
        }
        incr index
    }
    set home {}
    dict for {branch counts} $votes {
        set best ""
        dict for {column count} $counts {
            if {$best eq "" || $count > [dict get $counts $best]} {
                set best $column
            }
        }
        dict set home $branch $best
    }
    set column_members {}
    for {set column 0} {$column < $columns} {incr column} {
        dict set column_members $column {}
    }
    foreach inst $by_x {
        set branch [dict get $branch_of [$inst getName]]
        set column [expr {$branch eq "" ? [dict get $column_of [$inst getName]] : [dict get $home $branch]}]
        dict lappend column_members $column $inst
    }

    for {set column 0} {$column < $columns} {incr column} {
        set members [dict get $column_members $column]
        if {[llength $members] > $limit} {
            error "chain $chain would hold [llength $members] flip-flops, more than $limit"
        }
        set middle [expr {[llength $members] / 2}]
        set order [by_branch [concat \
            [serpentine [lrange $members 0 [expr {$middle - 1}]] $row_height 1] \
            [serpentine [lrange $members $middle end] $row_height 0]]]

        # A flip-flop fed straight from an input port can be a synchroniser's
        # first stage, and crossing checks fail a chain that ends there.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [from_input_port [lindex $order $index]]} {incr index -1} {}
        if {$index < 0} {
            error "chain $chain has no flip-flop to end on"
        }
        set last [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $last]]

        lappend ordered_chains [list $chain $clock $order]
        incr chain
    }
}

# Stitching
# The scan output's tie cell goes, and a buffer beside the last flip-flop
# drives the pin, so the functional net behind it gets no port load.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
foreach entry $ordered_chains {
    lassign $entry chain clock order
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set previous [$scan_in getNet]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        } else {
            error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Chain %d (%s): %d flip-flops, %d branch changes, from %s to %s" $chain $clock [llength $order] \
        [branch_changes $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legal placement
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
write_verilog $::env(OUTPUT_NAME).v
