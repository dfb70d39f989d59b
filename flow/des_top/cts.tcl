# des_top clock tree: placed trunk, tile split, register tree, early SRAM clocks

set ::clock_tree_built 0
source flow/open_corners.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/des_top/clock_common.tcl

# Port buffers
buffer_ports -inputs -outputs

# Register-port reset in shift
# In test mode the s_axil_aresetn pin reaches the register port's reset
# pins through its synchroniser's bypass alone, in about 0.15 ns, so their
# removal check races the small s_axil_aclk tree (0.019 ns at the fast
# corner on the first layout with the core reset's hold stages). A delay
# cell in front of the bypass's pin input gives it margin. The functional
# mode selects the synchronised input, which the cell does not touch.
set reset_delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
    -load_pins [get_pins u_axil_reset.u_bypass.u_cell/A1] -buffer_name reset_bypass_delay]
set_dont_touch [get_cells [get_full_name $reset_delay]]

proc place_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst net_name} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Sinks set aside
# The SRAM and tile clock pins come off the port net. The tiles get their
# own split, and each SRAM is hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
set tile_clocks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_* $master]} {
        lappend sram_clocks $iterm
        $iterm disconnect
    } elseif {$master eq "des_tile"} {
        dict set tile_clocks [$inst getName] $iterm
        $iterm disconnect
    }
}
if {[llength $sram_clocks] != 10 || [dict size $tile_clocks] != 4} {
    error "expected 10 SRAM and 4 tile clock pins on clk, found [llength $sram_clocks] and [dict size $tile_clocks]"
}

# Trunk
# The clock enters at the southwest corner, climbs the west side to the
# band above the SRAM row, and runs east along it to a point under the
# middle of the tile row. The register tree branches off where the band
# meets the centre of the top's own flip-flops. CLOCK_BAND_Y and
# CLOCK_BRANCH_X give both in um: release 3.1's top keeps 860 and 770, and
# 'band' and 'flops' derive them from the floorplan, as the middle of the
# band between the SRAM tops and the tiles and the mean x of the top's own
# flip-flops, at most the split's x.
set tile_pin_y 0.0
set tile_pin_xs {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    lassign [[dict get $tile_clocks $name] getAvgXY] found x y
    lappend tile_pin_xs [expr {double($x) / $dbu}]
    set tile_pin_y [expr {double($y) / $dbu}]
}
set split_x [expr {([lindex $tile_pin_xs 1] + [lindex $tile_pin_xs 2]) / 2.0}]
set split_y [expr {$tile_pin_y - 30.0}]
if {$::env(CLOCK_BAND_Y) eq "band"} {
    set sram_top 0.0
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $dbu)}]
        }
    }
    set tile_bottom [expr {double([[[$block findInst u_tile0] getBBox] yMin]) / $dbu}]
    set band_y [expr {($sram_top + $tile_bottom) / 2.0}]
    puts [format "clock: band from the SRAM tops at %.2f to the tiles at %.2f um, trunk at y %.2f" $sram_top $tile_bottom $band_y]
} else {
    set band_y [expr {double($::env(CLOCK_BAND_Y))}]
}
if {$::env(CLOCK_BRANCH_X) eq "flops"} {
    set sum_x 0.0
    set flops 0
    set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $scan_master} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            incr flops
        }
    }
    set branch_x [expr {min($sum_x / $flops, $split_x)}]
    puts [format "clock: the top's %d flip-flops centre at x %.2f um, the register tree branches at x %.2f" \
        $flops [expr {$sum_x / $flops}] $branch_x]
} else {
    set branch_x [expr {double($::env(CLOCK_BRANCH_X))}]
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set waypoints [list [list $port_x 20.0] [list $port_x $band_y] [list $branch_x $band_y] \
    [list $split_x $band_y] [list $split_x $split_y]]

# Trunk buffers stand at most 200 um apart along the waypoints.
set spacing 200.0
set trunk_points {}
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set steps [expr {max(1, int(ceil($length / $spacing)))}]
    for {set step 0} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        lappend trunk_points [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}] \
            [expr {$from eq [list $branch_x $band_y] && $step == 0}]]
    }
}
lappend trunk_points [list $split_x $split_y 0]

set trunk_cells {}
set net $clock_net
set index 0
foreach point $trunk_points {
    lassign $point x y branch
    set cell [place_cell sg13g2_buf_16 clock_trunk_buffer_$index $x $y]
    [$cell findITerm A] connect $net
    if {$branch} {
        set register_buffer [place_cell sg13g2_buf_16 clock_register_root_buffer $x [expr {$y - 10.0}]]
        [$register_buffer findITerm A] connect $net
        lappend trunk_cells $register_buffer
    }
    set net [drive $cell clock_trunk_$index]
    lappend trunk_cells $cell
    incr index
}
set split_net $net

# Register tree root
# Every sink left on the port net (flip-flops and clock gates) moves to the
# branch, where the tree builder takes over.
set register_net [drive $register_buffer clock_register_root]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $trunk_cells} {
        $iterm disconnect
        $iterm connect $register_net
    }
}

# Tile split
# Two equal arms, each with a repeater halfway, end in a buffer between two
# tiles, which drives a buffer below each tile clock pin.
set arms {}
foreach side {0 1} {
    set near [lindex $tile_pin_xs [expr {$side ? 2 : 1}]]
    set far [lindex $tile_pin_xs [expr {$side ? 3 : 0}]]
    set fork_x [expr {($near + $far) / 2.0}]
    set repeater [place_cell sg13g2_buf_16 clock_tile_arm_buffer_$side [expr {($split_x + $fork_x) / 2.0}] $split_y]
    [$repeater findITerm A] connect $split_net
    set fork [place_cell sg13g2_buf_16 clock_tile_fork_buffer_$side $fork_x $split_y]
    [$fork findITerm A] connect [drive $repeater clock_tile_arm_$side]
    set fork_net [drive $fork clock_tile_fork_$side]
    lappend trunk_cells $repeater $fork
    set pair [expr {$side ? [list 2 3] : [list 0 1]}]
    foreach tile_index $pair {
        set pin_buffer [place_cell sg13g2_buf_8 clock_tile_buffer_$tile_index [lindex $tile_pin_xs $tile_index] [expr {$tile_pin_y - 12.0}]]
        [$pin_buffer findITerm A] connect $fork_net
        [dict get $tile_clocks u_tile$tile_index] connect [drive $pin_buffer clock_tile_$tile_index]
        lappend trunk_cells $pin_buffer
    }
}
detailed_placement

# Register trees
# The kit's fanout limit of 8 binds clock nets too, so no cluster holds more
# sinks than that. The skew bound keeps the tree from trading skew for slack.
# The trees behind the clock gates are built first. The register tree then
# takes each gate's clock pin as a sink with that tree's delay behind it, so
# the gated registers come out level with the ungated ones. Built in one
# pass, the gated trees were left 0.6 to 1 ns late.
set register_clock_net [[$block findBTerm s_axil_aclk] getNet]
set gated_roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_roots [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_roots \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_buffer $::env(CTS_SINK_BUFFER)

# The register tree's balance sized the gated trees' leaves up to
# sg13g2_inv_16 (576 of 601) to make them earlier, which cost about
# 12,000 um2 and their clock power. Held at CTS_SINK_BUFFER, the gated
# branches are met by the levels above them instead.
set gated_leaves [get_cells clkbuf_leaf*]
set_dont_touch $gated_leaves
clock_tree_synthesis -clk_nets [list clock_register_root [$register_clock_net getName]] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_buffer $::env(CTS_SINK_BUFFER)
unset_dont_touch $gated_leaves

# Clock gate inputs
# The register tree drives some clock gates from its smallest leaf cells.
# Behind one of those, a gate and its tree came out 0.3 ns later once routed
# than estimated here, and the trim can only add delay, so every gate's clock
# pin gets a driver of at least four times the smallest size. A gate that
# is then early is trimmed.
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
set resized 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $stronger [[$driver getMaster] getName]]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $stronger [[$driver getMaster] getName]]]
            incr resized
        }
    }
}
puts "clock: $resized clock gate drivers resized"
detailed_placement
estimate_parasitics -placement

# Each net of a tree is listed with the arrival at its driver. Nets at the
# kit's fanout limit of 8 are passed over, and so are the delay cells' nets.
proc net_arrivals {root} {
    set arrivals {}
    foreach net [tree_nets $root] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] > 8} continue
        # The delay cells in front of a clock gate or an SRAM stay theirs
        # alone, so that the trim can take one out, and the taps keep room.
        if {[regexp {^clock_(gate|sram|tap)_} [[$driver getInst] getName]]} continue
        if {[catch {arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]} time]} continue
        lassign [$driver getAvgXY] found x y
        dict set arrivals [$net getName] [list $time $x $y]
    }
    return $arrivals
}

# The clock arrival at each load of a net but one pin, whichever edge
# reaches it (the gated trees invert)
proc load_arrivals {net skip} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $skip} continue
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
        set times {}
        foreach line [split $text \n] {
            if {[string match {(clk ^)*} $line]} {
                set times [regexp -all -inline {\-?[0-9]+\.[0-9]+} $line]
            }
        }
        if {[llength $times]} {
            dict set arrivals $pin [tcl::mathfunc::max {*}$times]
        }
    }
    return $arrivals
}

# Hang a clock pin on a tree net
# The twenty nets within reach whose arrival lies nearest the wanted one are
# tried in turn. With from_above set, the pin stays on the net whose measure
# comes nearest its target from above, or nearest at all if none reaches it,
# because a buffer can still take a lead back but nothing can add one.
# Otherwise it stays on the net whose measure comes nearest.
# Where HANG_DISTURBANCE is set, a net whose other loads the pin makes more
# than that many ns later is passed over. On the wide outline's first layout
# u_log_table's clock pin was hung 340 um away on a net that a sg13g2_buf_1
# drives, together with the buffer in front of a clock gate, and that gate's
# sixteen registers came out 0.40 ns late; the trim cannot take such a delay
# back. Unset, as at the 1.4:1 top, every net within reach is tried.
proc hang {iterm root wanted measure target reach from_above} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set ranked {}
    dict for {name entry} [net_arrivals [$::block findNet $root]] {
        lassign $entry time x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $::dbu}]
        if {$distance <= $reach} {
            lappend ranked [list [expr {abs($time - $wanted)}] $name]
        }
    }
    if {![llength $ranked]} {
        error "no clock net within $reach um of [[$iterm getInst] getName]"
    }
    set candidates [lrange [lsort -real -index 0 $ranked] 0 19]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    estimate_parasitics -placement
    set guarded [expr {$::env(HANG_DISTURBANCE) ne ""}]
    set before {}
    foreach entry $candidates {
        dict set before [lindex $entry 1] [expr {$guarded ? [load_arrivals [$::block findNet [lindex $entry 1]] $iterm] : {}}]
    }
    set best ""
    set best_error 1e9
    set disturbed 0
    foreach entry $candidates {
        set net [$::block findNet [lindex $entry 1]]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        estimate_parasitics -placement
        set shift 0.0
        set after [load_arrivals $net $iterm]
        dict for {pin time} [dict get $before [lindex $entry 1]] {
            if {[dict exists $after $pin]} {
                set shift [expr {max($shift, [dict get $after $pin] - $time)}]
            }
        }
        if {$guarded && $shift > $::env(HANG_DISTURBANCE)} {
            incr disturbed
            continue
        }
        set error [expr {[uplevel #0 $measure] - $target}]
        if {$from_above && $error < -0.02} {
            set error [expr {10.0 - $error}]
        } else {
            set error [expr {abs($error)}]
        }
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $iterm disconnect
    if {$best eq ""} {
        estimate_parasitics -placement
        error "no clock net within $reach um of [[$iterm getInst] getName] takes it without delaying its other loads ($disturbed tried)"
    }
    if {$disturbed} {
        puts "clock: [[$iterm getInst] getName] passed over $disturbed nets whose other loads it would delay"
    }
    $iterm connect $best
    estimate_parasitics -placement
}

# Balance tiles against the top
# A tile's own tree adds tile_latency behind its clock pin. Delay cells go
# on whichever branch is early until the tiles meet the top's ungated
# registers within 0.1 ns.
set top_pins [register_pins clk]
set free_pins [tree_sinks [$block findNet clock_register_root]]
set delay_cells {}
set top_mean [mean_arrival $free_pins]
set tile_mean [expr {[mean_arrival $tile_pins] + $tile_latency}]
puts [format "clock: top registers %.3f ns, tile registers %.3f ns before balancing" $top_mean $tile_mean]

# A delay cell that drives the whole branch itself gives a slew of over 1 ns
# and far more delay than its own (1.52 ns for 0.97 wanted), so a trunk
# buffer behind it takes the load.
proc delay_branch {net_name reference_pin shift name} {
    set start [arrival $reference_pin]
    set count 0
    while {[set missing [expr {$shift - ([arrival $reference_pin] - $start)}]] > 0.1} {
        if {$missing > 0.6} {
            set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets $net_name] -buffer_name ${name}_delay]
            lappend ::delay_cells [get_full_name $delay]
            set driven [get_nets -of_objects [get_pins [get_full_name $delay]/X]]
            lappend ::delay_cells [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -net $driven -buffer_name ${name}_delay]]
        } else {
            lappend ::delay_cells [get_full_name [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $net_name] -buffer_name ${name}_delay]]
        }
        estimate_parasitics -placement
        incr count
    }
    puts [format "clock: %d delay cells ahead of %s, %.3f ns" $count $net_name [expr {[arrival $reference_pin] - $start}]]
}
if {$tile_mean < $top_mean} {
    delay_branch [$split_net getName] u_tile0/clk [expr {$top_mean - $tile_mean}] clock_tile
} else {
    delay_branch clock_register_root [lindex $free_pins 0] [expr {$tile_mean - $top_mean}] clock_register
}

# Port register mean
# The chip clocks its own port flip-flops at release 1.x's mean arrival at
# the top's registers (3.69 ns slow, 1.57 ns fast), and a drop-in grade must
# keep it. With the tiles' shorter tree since tile run 7 the balance above
# sets it 0.12 ns earlier, so delay cells on the split then move the tiles,
# the registers and the SRAMs later together by CLOCK_TRUNK_DELAY. The
# register clock's root follows below, since it is aimed at the top's mean.
# A trunk-sized buffer adds about 0.1 ns there, and a small one drives the
# whole split slowly (0.39 ns from one sg13g2_buf_2).
set start [arrival u_tile0/clk]
set count 0
while {$::env(CLOCK_TRUNK_DELAY) - ([arrival u_tile0/clk] - $start) > 0.05 && $count < 4} {
    lappend delay_cells [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$split_net getName]] -buffer_name clock_trunk_delay]]
    estimate_parasitics -placement
    incr count
}
puts [format "clock: %d trunk cells ahead of the split, %.3f ns" $count [expr {[arrival u_tile0/clk] - $start}]]

# The head of the register tree is the net that the root buffer drives. A
# delay cell inserted on a net takes the net's driver side, so the delay
# cells above stand between the head and clock_register_root, and a clock
# pin can be hung anywhere along them.
proc register_head {} {
    [[$::register_buffer findITerm X] getNet] getName
}

# Taps
# The SRAM clocks that move to the head hang on two
# large buffers beside the root buffer, whichever has fewer loads, so that
# no net there passes the kit's fanout limit of 8. A trim at the head moves
# the taps with everything else.
lassign [[$register_buffer findITerm X] getAvgXY] found tap_x tap_y
set tap_buffers {}
foreach index {0 1} {
    set tap [place_cell sg13g2_buf_16 clock_tap_buffer_$index [expr {double($tap_x) / $dbu + 10.0 * ($index + 1)}] \
        [expr {double($tap_y) / $dbu}]]
    [$tap findITerm A] connect [$block findNet [register_head]]
    drive $tap clock_tap_$index
    lappend tap_buffers $tap
    lappend trunk_cells $tap
}
proc tap_net {} {
    set best ""
    foreach tap $::tap_buffers {
        set net [[$tap findITerm X] getNet]
        if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
            set best $net
        }
    }
    if {[llength [$best getITerms]] > 8} {
        error "both clock taps are at the fanout limit"
    }
    return $best
}

# Clock gates
set free_mean [mean_arrival $free_pins]
foreach gate [core_clock_gates] {
    set pins [tree_sinks [[$gate findITerm GCLK] getNet]]
    puts [format "clock: %-36s %4d registers at %.3f ns, ungated %.3f ns" [$gate getName] \
        [llength $pins] [mean_arrival $pins] $free_mean]
}

# SRAM clocks
# Each SRAM clock pin hangs on the register tree CLOCK_SRAM_LEAD ahead of the
# registers at its pins. The routed leads came out up to 0.25 ns shorter
# than estimated here, and the trim on the routed design takes any lead
# over 0.35 ns back, so the pins are hung about 0.5 ns ahead.
set sram_registers {}
foreach iterm $sram_clocks {
    set sram [$iterm getInst]
    set pins [sram_register_pins $sram]
    set sram_pin [$sram getName]/A_CLK
    set wanted [expr {[mean_arrival $pins] - $::env(CLOCK_SRAM_LEAD)}]
    # Where every tree net within reach is at the fanout limit, as in a
    # capture column that also holds the registers driving the SRAM's pins,
    # the pin goes to a tap as below.
    set reached 1
    if {[catch {hang $iterm [register_head] $wanted [list sram_lead $pins $sram_pin] $::env(CLOCK_SRAM_LEAD) 400.0 1} message]} {
        if {![string match "no clock net within*" $message]} {
            error $message
        }
        puts "clock: $message"
        set reached 0
    }
    dict set sram_registers [$sram getName] $pins
    # Where no net within reach is early enough, the pin moves to a tap,
    # like the clock gates, and delay cells at the pin set its lead.
    if {!$reached || [sram_lead $pins $sram_pin] < $::env(CLOCK_SRAM_LEAD) - 0.1} {
        if {$reached} {
            $iterm disconnect
        }
        $iterm connect [tap_net]
        estimate_parasitics -placement
        set count 0
        while {[set extra [expr {[sram_lead $pins $sram_pin] - $::env(CLOCK_SRAM_LEAD)}]] > 0.05 && $count < 24} {
            set cell [expr {$extra > 0.6 ? "sg13g2_dlygate4sd3_1" : $extra > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
            lappend delay_cells [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $sram_pin] \
                -buffer_name clock_sram_delay]]
            estimate_parasitics -placement
            incr count
        }
        puts [format "clock: %-22s moved to a tap with %d delay cells" [$sram getName] $count]
    }
}

# Buffers at the SRAM clock pins take back what lead is left over
# CLOCK_SRAM_LEAD and 0.05 ns.
foreach {sram pins} $sram_registers {
    for {set count 0} {$count < 4 && [sram_lead $pins $sram/A_CLK] > $::env(CLOCK_SRAM_LEAD) + 0.05} {incr count} {
        lappend delay_cells [get_full_name [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $sram/A_CLK] \
            -buffer_name clock_sram_delay]]
        estimate_parasitics -placement
    }
}
foreach {sram pins} $sram_registers {
    puts [format "clock: %-22s %.3f ns ahead of its %d registers" $sram [sram_lead $pins $sram/A_CLK] [llength $pins]]
}

# Tiles again
# The gated registers and the SRAM pins move the top's mean. Small buffers
# then go on whichever side is early, at the head of the register tree or
# on the tile split, until the two meet within 0.05 ns. The tiles are aimed
# CLOCK_TILE_LEAD ahead of the top's mean: the placement estimate read
# here puts the top's registers later against the tiles than the routed,
# extracted design does (see the flow's README).
set tile_lead $::env(CLOCK_TILE_LEAD)
proc tile_gap {} {
    expr {[mean_arrival $::tile_pins] + $::tile_latency + $::tile_lead - [mean_arrival $::top_pins]}
}
set steps 0
while {abs([set gap [tile_gap]]) > 0.05 && $steps < 12} {
    if {$gap > 0} {
        # The head drives long wires to the clock gates' delay cells, and a
        # small buffer there added 0.8 ns.
        set cell sg13g2_buf_16
        set nets [list [register_head]]
        set name clock_register
    } else {
        # A small buffer on the split would drive both arms. The tiles' pin
        # nets each take one instead.
        set cell sg13g2_buf_4
        set nets {clock_tile_0 clock_tile_1 clock_tile_2 clock_tile_3}
        set name clock_tile
    }
    foreach net $nets {
        lappend delay_cells [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets $net] -buffer_name ${name}_trim]]
    }
    estimate_parasitics -placement
    puts [format "clock: gap %+.3f ns, %s on %s" $gap $cell [join $nets {, }]]
    incr steps
}
set top_mean [mean_arrival $top_pins]
puts [format "clock: top registers %.3f ns, tile registers %.3f ns (aimed %.2f ns ahead), %d trim cells" \
    $top_mean [expr {[mean_arrival $tile_pins] + $tile_latency}] $tile_lead $steps]
foreach {sram pins} $sram_registers {
    puts [format "clock: %-22s %.3f ns ahead of its %d registers after trimming" $sram [sram_lead $pins $sram/A_CLK] [llength $pins]]
}

# Register clock
# s_axil_aclk has its own short tree at the corner. Its registers trade data
# with the core clock's every cycle, so its root is delayed to the same mean.
set register_pins_aclk {}
foreach pin [all_registers -clock s_axil_aclk -edge_triggered -clock_pins] {
    lappend register_pins_aclk [get_full_name $pin]
}
proc aclk_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin_name]]
    regexp {\(s_axil_aclk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late
    expr {($early + $late) / 2.0}
}
set aclk_mean 0.0
foreach pin $register_pins_aclk {
    set aclk_mean [expr {$aclk_mean + [aclk_arrival $pin] / [llength $register_pins_aclk]}]
}
set reference [lindex $register_pins_aclk 0]
set start [aclk_arrival $reference]
set count 0
while {[set missing [expr {$top_mean - $aclk_mean - ([aclk_arrival $reference] - $start)}]] > 0.1} {
    set cell [expr {$missing > 1.5 ? "sg13g2_dlygate4sd3_1" : $missing > 0.6 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    lappend ::delay_cells [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets [$register_clock_net getName]] -buffer_name clock_axil_delay]]
    estimate_parasitics -placement
    incr count
}
puts [format "clock: %d delay cells ahead of the s_axil_aclk tree, top %.3f ns, register clock %.3f ns" \
    $count $top_mean [expr {$aclk_mean + [aclk_arrival $reference] - $start}]]

set arrivals [lsort -real [lmap pin $top_pins { arrival $pin }]]
puts [format "clock: top registers from %.3f to %.3f ns, tiles %.3f to %.3f ns with their own trees" \
    [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathfunc::min {*}[lmap pin $tile_pins { arrival $pin }]] + $tile_latency}] \
    [expr {[tcl::mathfunc::max {*}[lmap pin $tile_pins { arrival $pin }]] + $tile_latency}]]
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
foreach name $delay_cells {
    set_dont_touch [get_cells $name]
}

# Port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def

# Report
estimate_parasitics -placement
source flow/report.tcl
