# Route a metal-only ECO's nets on the lower masks, with every other wire held

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# ECO nets
set eco_nets {}
set taps {}
set names_file [open $::env(ECO_NETS)]
while {[gets $names_file line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} {
        continue
    }
    if {[lindex $name 0] eq "tap"} {
        lappend taps [lrange $name 1 end]
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in $::env(ECO_DEF)"
    }
    if {[$net isSpecial]} {
        error "ECO net $name is a special net"
    }
    dict set eco_nets [$net getName] $net
}
close $names_file
if {![dict size $eco_nets] && ![llength $taps]} {
    error "no nets in $::env(ECO_NETS)"
}

# Taps
# A tapped net keeps its old wiring, which is held with the rest. Its new
# pins move to a net of their own (NAME__tap), routed to a pin that stands
# on the old wiring, and the splice adds that wiring to the net.
set tap_nets {}
foreach tap $taps {
    set name [lindex $tap 0]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "no regular net $name to tap"
    }
    set branch [odb::dbNet_create $block "${name}__tap"]
    foreach {cell pin} [lrange $tap 1 end] {
        set iterm [[$block findInst $cell] findITerm $pin]
        if {[$iterm getNet] ne $net} {
            error "$cell/$pin is not on $name"
        }
        $iterm disconnect
        $iterm connect $branch
    }
    dict set eco_nets [$branch getName] $branch
    dict set tap_nets $name $branch
}

# Old wiring of the ECO nets
set stale 0
dict for {name net} $eco_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stale
    }
}
puts "eco_route: [dict size $eco_nets] nets to route, $stale of them had old wiring, now dropped"

# Held nets
# Every other net, the clock nets included, becomes special, and its wire is
# copied shape by shape into special boxes. The router then reads those as
# fixed shapes of their own nets and routes none of them. Regular wires that
# are only marked FIXED stall the router, and an incremental route moves them.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
        continue
    }
    $net setSpecial
    lappend held $net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
puts "eco_route: [llength $held] nets held with $held_shapes shapes"

# Tap pins
# The pin is a square of the wire's width on a straight Metal2 to Metal4
# piece of the old wiring, the nearest to the new pins. The held piece is
# cut around it by the layer's spacing, so that the router sees no short,
# and the splice keeps the piece whole.
proc tap_point {net branch} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$branch getITerms] {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lappend boxes [list $swire $box]
        }
    }
    set best {}
    set best_distance -1
    foreach entry $boxes {
        lassign $entry swire box
        if {[$box isVia]} {
            continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] ni {Metal2 Metal3 Metal4}} {
            continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set gap [expr {$width / 2 + [$layer getSpacing]}]
        set horizontal [expr {[$box getDX] >= [$box getDY]}]
        if {$horizontal} {
            set low [expr {[$box xMin] + $gap + $width}]
            set high [expr {[$box xMax] - $gap - $width}]
            set along [expr {max($low, min($high, $x))}]
            set point [list $along [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set low [expr {[$box yMin] + $gap + $width}]
            set high [expr {[$box yMax] - $gap - $width}]
            set along [expr {max($low, min($high, $y))}]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] $along]
        }
        if {$low > $high} {
            continue
        }
        lassign $point px py
        set window [list [expr {$px - $gap}] [expr {$py - $gap}] [expr {$px + $gap}] [expr {$py + $gap}]]

        # No via or other piece of the net in the cut
        set clear 1
        foreach other $boxes {
            set other_box [lindex $other 1]
            if {$other_box eq $box} {
                continue
            }
            lassign $window left bottom right top
            if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $swire $box $layer $width $gap $horizontal $px $py]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no straight piece of [$net getName] on Metal2 to Metal4 to tap"
    }
    return $best
}

dict for {name branch} $tap_nets {
    set net [$block findNet $name]
    lassign [tap_point $net $branch] swire box layer width gap horizontal px py
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbSBox_destroy $box
    if {$horizontal} {
        odb::dbSBox_create $swire $layer $x1 $y1 [expr {$px - $gap}] $y2 NONE
        odb::dbSBox_create $swire $layer [expr {$px + $gap}] $y1 $x2 $y2 NONE
        set pin [list [expr {$px - $width / 2}] $y1 [expr {$px + $width / 2}] $y2]
    } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$py - $gap}] NONE
        odb::dbSBox_create $swire $layer $x1 [expr {$py + $gap}] $x2 $y2 NONE
        set pin [list $x1 [expr {$py - $width / 2}] $x2 [expr {$py + $width / 2}]]
    }
    set bterm [odb::dbBTerm_create $branch "${name}__tap"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$pin
    $bpin setPlacementStatus FIRM
    puts "eco_route: $name tapped on [$layer getName] at ([expr {double($px) / 1000}], [expr {double($py) / 1000}])"
}

# Routing
# Metal4 is the top of the masks that a metal-only ECO may change. Via4 and
# everything above stay as the base has them.
set top_layer Metal4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
# A crowded spot is left to the detailed router rather than stopping the run.
global_route -allow_congestion -verbose
set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_ROUTED_DEF)]]
detailed_route -skip_antennas -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer \
    -output_drc ${report}_drc.rpt

# Antennas
# A metal-only ECO can add no diode, so a new violation must be mended by
# the ECO's own connections (a spare diode) or by another route.
check_antennas -report_file ${report}_antenna.rpt

# Held wiring out
# The splice takes the held nets from the patched DEF, so their special
# wiring is dropped before the DEF is written. Some of their pin patches are
# odd-sized in both directions, which special wiring in DEF cannot express.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $::env(ECO_ROUTED_DEF)
