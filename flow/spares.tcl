# Spare cell clusters, inserted after global placement
#
# A metal-only change can only connect cells that are already placed, so each
# level carries clusters of spare gates, one spare flip-flop, a diode and tie
# cells of their own. Sites, counts and the flip-flops' clock and reset come
# from the level's config.mk. Detailed placement legalizes the clusters with
# the rest.

set spare_mix {
    nand2_a sg13g2_nand2_2
    nand2_b sg13g2_nand2_2
    nor2_a sg13g2_nor2_2
    nor2_b sg13g2_nor2_2
    and2_a sg13g2_and2_2
    and2_b sg13g2_and2_2
    inv_a sg13g2_inv_2
    inv_b sg13g2_inv_2
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_2
    xor2 sg13g2_xor2_1
    buf sg13g2_buf_4
    flop sg13g2_sdfrbpq_1
    diode sg13g2_antennanp
    tie_a sg13g2_tielo
    tie_b sg13g2_tielo
    tie_c sg13g2_tielo
    tie_d sg13g2_tiehi
}

# The kit's fan-out limit of 8 holds on a dont_touch net too, and nothing
# repairs one, so no tie cell may carry more.
set spare_tie_limit 8

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_core [$spare_block getCoreArea]

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Flip-flops of the placed design, for clock and reset
set spare_flops {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL)} {
        lappend spare_flops $inst
    }
}

proc spare_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# A reset pin on a tie cell means that the flip-flop has no reset.
proc spare_has_reset {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc spare_nearest_flop {x y} {
    set best NULL
    set best_distance -1
    foreach inst $::spare_flops {
        lassign [spare_centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc spare_anchor {patterns} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$::spare_block getInsts] {
        if {[spare_matches [$inst getName] $patterns]} {
            lassign [spare_centre $inst] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$count == 0} {
        error "no instance matches $patterns"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# One cluster
# The cells stand in two rows of about 33 um at (x, y). Seven gate inputs go
# to the high tie cell, and the other gate inputs and the flip-flop's D to the
# three low ones in turn. A reset of NULL ties the flip-flop's reset high.
proc spare_cluster {name x y clock reset} {
    set block $::spare_block
    set row_width [expr {round(33.0 * $::spare_dbu)}]
    lassign [$::spare_core ll] core_x core_y
    lassign [$::spare_core ur] core_right core_top
    set x [expr {max($core_x, min($x, $core_right - $row_width))}]
    set y [expr {max($core_y, min($y, $core_top - 2 * $::spare_row_height))}]
    set cells {}
    set offset 0
    set row 0
    foreach {role master_name} $::spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${name}_$role"]
        if {$offset + [$master getWidth] > $row_width} {
            set offset 0
            incr row
        }
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $::spare_row_height}]
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]
        dict set cells $role $inst
    }

    set ties {}
    foreach role {tie_a tie_b tie_c tie_d} {
        set tie [dict get $cells $role]
        set net [odb::dbNet_create $block "${name}_${role}_out"]
        [$tie findITerm [expr {$role eq "tie_d" ? "L_HI" : "L_LO"}]] connect $net
        dict set ties $role $net
    }

    # Inputs to tie
    set low {}
    set high {}
    foreach {role master_name} $::spare_mix {
        if {$role in {flop diode tie_a tie_b tie_c tie_d}} {
            continue
        }
        set inst [dict get $cells $role]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {[llength $high] < 7} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
        }
    }
    set flop [dict get $cells flop]
    lappend low [$flop findITerm D]
    set index 0
    foreach iterm $low {
        $iterm connect [dict get $ties [lindex {tie_a tie_b tie_c} [expr {$index % 3}]]]
        incr index
    }
    foreach iterm $high {
        $iterm connect [dict get $ties tie_d]
    }

    # Spare flip-flop
    # It is left free, since the clock tree builder stops on a dont_touch
    # sink, and its scan input takes its own Q until the chains are stitched.
    [$flop findITerm CLK] connect $clock
    if {$reset eq "NULL"} {
        [$flop findITerm RESET_B] connect [dict get $ties tie_d]
    } else {
        [$flop findITerm RESET_B] connect $reset
    }
    [$flop findITerm SCE] connect [$block findNet scan_en]
    set q [odb::dbNet_create $block "${name}_flop_q"]
    [$flop findITerm Q] connect $q
    [$flop findITerm SCD] connect $q

    # Tie fan-out
    dict for {role net} $ties {
        set pins [llength [$net getITerms]]
        if {$pins - 1 > $::spare_tie_limit} {
            error "$name: tie cell $role carries [expr {$pins - 1}] pins"
        }
        $net setDoNotTouch 1
    }
    dict for {role inst} $cells {
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    return [list $x $y]
}

# Clusters at the sites
# Each site's clusters take the free spots nearest the centre of its
# instances, on rings 45 and 90 um out, so that all of them lie well within
# 150 um once legalized. Where a site between macros or at the core's edge
# has too few of those, the nearest free spots within 110 um that overlap no
# chosen cluster follow them. A spot whose cluster would overlap a macro or a
# placement blockage is skipped, because legalizing it out of there spreads
# the cluster. Their flip-flops take the clock and reset of SPARE_CORE_FLOP,
# which is the kind of register that a new control bit needs.
set core_flop {}
foreach inst $spare_flops {
    if {[string match $::env(SPARE_CORE_FLOP) [$inst getName]]} {
        set core_flop $inst
        break
    }
}
if {$core_flop eq ""} {
    error "no flip-flop matches SPARE_CORE_FLOP $::env(SPARE_CORE_FLOP)"
}
set core_clock [spare_pin_net $core_flop CLK]
set core_reset [spare_pin_net $core_flop RESET_B]
puts "spares: site flip-flops take [$core_clock getName] and [$core_reset getName] from [$core_flop getName]"

set keepouts {}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_spot_free {x y} {
    set width [expr {round(34.0 * $::spare_dbu)}]
    set height [expr {3 * $::spare_row_height}]
    lassign [$::spare_core ll] core_x core_y
    lassign [$::spare_core ur] core_right core_top
    if {$x < $core_x || $y < $core_y || $x + $width > $core_right || $y + $height > $core_top} {
        return 0
    }
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x < $right && $x + $width > $left && $y < $top && $y + $height > $bottom} {
            return 0
        }
    }
    return 1
}

set spare_count 0
set pi [expr {acos(-1)}]
foreach site $::env(SPARE_SITES) {
    lassign [spare_anchor $::env(SPARE_SITE_$site)] anchor_x anchor_y
    set clusters $::env(SPARE_SITE_CLUSTERS)
    set spots {}
    foreach {radius count} {45.0 8 90.0 14} {
        for {set index 0} {$index < $count} {incr index} {
            set angle [expr {2 * $pi * $index / $count}]
            set x [expr {round($anchor_x + $radius * $spare_dbu * cos($angle) - 17.0 * $spare_dbu)}]
            set y [expr {round($anchor_y + $radius * $spare_dbu * sin($angle))}]
            if {[spare_spot_free $x $y]} {
                lappend spots [list $x $y]
            }
        }
    }
    if {[llength $spots] < $clusters} {
        set ring_spots [llength $spots]
        set candidates {}
        set step_x [expr {round(6.0 * $spare_dbu)}]
        set step_y $spare_row_height
        set reach [expr {110.0 * $spare_dbu}]
        for {set dy [expr {-int($reach / $step_y)}]} {$dy <= int($reach / $step_y)} {incr dy} {
            for {set dx [expr {-int($reach / $step_x)}]} {$dx <= int($reach / $step_x)} {incr dx} {
                set distance [expr {hypot($dx * $step_x, $dy * $step_y)}]
                if {$distance <= $reach} {
                    lappend candidates [list $distance [expr {round($anchor_x + $dx * $step_x - 17.0 * $spare_dbu)}] \
                        [expr {round($anchor_y + $dy * $step_y)}]]
                }
            }
        }
        set apart_x [expr {round(36.0 * $spare_dbu)}]
        set apart_y [expr {4 * $spare_row_height}]
        foreach candidate [lsort -real -index 0 $candidates] {
            if {[llength $spots] >= $clusters} break
            lassign $candidate distance x y
            if {![spare_spot_free $x $y]} continue
            set clear 1
            foreach spot $spots {
                if {abs([lindex $spot 0] - $x) < $apart_x && abs([lindex $spot 1] - $y) < $apart_y} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend spots [list $x $y]
            }
        }
        puts "spares: site $site has [expr {[llength $spots] - $ring_spots}] spots within 110 um beside $ring_spots on its rings"
    }
    if {[llength $spots] < $clusters} {
        error [format "site %s (centre %.1f, %.1f) has %d free spots for %d clusters" $site \
            [expr {double($anchor_x) / $spare_dbu}] [expr {double($anchor_y) / $spare_dbu}] [llength $spots] $clusters]
    }
    for {set index 0} {$index < $clusters} {incr index} {
        lassign [lindex $spots $index] x y
        spare_cluster [format "spare_%s%02d" $site $index] $x $y $core_clock $core_reset
        incr spare_count
    }
    puts [format "spares: %d clusters at %s, centre (%.1f, %.1f)" $clusters $site \
        [expr {double($anchor_x) / $spare_dbu}] [expr {double($anchor_y) / $spare_dbu}]]
}

# Clusters along a route
# The clusters stand evenly spaced on the straight line between the centres
# of SPARE_ROUTE_FROM and SPARE_ROUTE_TO, for buffers on a long control net.
# SPARE_ROUTE_CLUSTERS = auto takes the fewest that leave no gap over
# SPARE_ROUTE_SPACING um, wherever the two ends were placed.
if {$::env(SPARE_ROUTE_CLUSTERS) eq "auto" || $::env(SPARE_ROUTE_CLUSTERS) > 0} {
    lassign [spare_anchor $::env(SPARE_ROUTE_FROM)] from_x from_y
    lassign [spare_anchor $::env(SPARE_ROUTE_TO)] to_x to_y
    if {$::env(SPARE_ROUTE_CLUSTERS) eq "auto"} {
        set length [expr {hypot($to_x - $from_x, $to_y - $from_y) / $spare_dbu}]
        set clusters [expr {max(1, int(ceil($length / $::env(SPARE_ROUTE_SPACING))) - 1)}]
        puts [format "spares: the route is %.0f um long, %d clusters keep its gaps within %s um" \
            $length $clusters $::env(SPARE_ROUTE_SPACING)]
    } else {
        set clusters $::env(SPARE_ROUTE_CLUSTERS)
    }
    for {set index 0} {$index < $clusters} {incr index} {
        set fraction [expr {double($index + 1) / ($clusters + 1)}]
        set x [expr {round($from_x + $fraction * ($to_x - $from_x))}]
        set y [expr {round($from_y + $fraction * ($to_y - $from_y))}]
        set flop [spare_nearest_flop $x $y]
        set reset [spare_pin_net $flop RESET_B]
        spare_cluster [format "spare_route%02d" $index] $x $y [spare_pin_net $flop CLK] \
            [expr {[spare_has_reset $reset] ? $reset : "NULL"}]
        incr spare_count
    }
    puts [format "spares: %d clusters on the route, %.0f um apart" $clusters \
        [expr {hypot($to_x - $from_x, $to_y - $from_y) / ($clusters + 1) / $spare_dbu}]]
}

# Clusters that follow the logic
# The core is cut into bins of about the area that one cluster serves, and
# the clusters go to the bins in proportion to their standard cells (largest
# remainder first), each at the centre of its bin's cells. Their flip-flops
# take the clock and reset of the nearest register, and a register without
# a reset gives a tied one.
lassign [$spare_core ll] core_x core_y
lassign [$spare_core ur] core_right core_top
set logic_clusters $::env(SPARE_LOGIC_CLUSTERS)
set bin_size [expr {sqrt(double($core_right - $core_x) * ($core_top - $core_y) / $logic_clusters)}]
set columns [expr {max(1, round(($core_right - $core_x) / $bin_size))}]
set rows [expr {max(1, round(($core_top - $core_y) / $bin_size))}]
set bin_width [expr {double($core_right - $core_x) / $columns}]
set bin_height [expr {double($core_top - $core_y) / $rows}]
set bins {}
set total 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match sg13g2_tie* [$master getName]]} {
        continue
    }
    lassign [spare_centre $inst] x y
    set key [list [expr {min($columns - 1, int(($x - $core_x) / $bin_width))}] [expr {min($rows - 1, int(($y - $core_y) / $bin_height))}]]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] count sum_x sum_y
    } else {
        lassign {0 0 0} count sum_x sum_y
    }
    dict set bins $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    incr total
}
set shares {}
set given 0
dict for {key entry} $bins {
    set exact [expr {double([lindex $entry 0]) * $logic_clusters / $total}]
    set whole [expr {int($exact)}]
    lappend shares [list $key $whole [expr {$exact - $whole}]]
    incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $logic_clusters} {incr index} {
    lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
    incr given
}
set logic_index 0
foreach share [lsort -index 0 $shares] {
    lassign $share key clusters
    lassign [dict get $bins $key] count sum_x sum_y
    for {set index 0} {$index < $clusters} {incr index} {
        set x [expr {$sum_x / $count + round(40.0 * $spare_dbu * $index)}]
        set y [expr {$sum_y / $count}]
        set flop [spare_nearest_flop $x $y]
        set reset [spare_pin_net $flop RESET_B]
        spare_cluster [format "spare_logic%02d" $logic_index] $x $y [spare_pin_net $flop CLK] \
            [expr {[spare_has_reset $reset] ? $reset : "NULL"}]
        incr logic_index
        incr spare_count
    }
}
puts "spares: $logic_index clusters over the logic in $columns x $rows bins"
puts "spares: $spare_count clusters, [expr {$spare_count * [llength $spare_mix] / 2}] cells"

# Supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
