# Every supply pin of every SRAM and tile reaches the TopMetal2 grid

set block [ord::get_db_block]

# Pin shapes on one layer in die coordinates. SRAMs must stand upright and
# tiles unturned.
proc pin_boxes {inst pin layer} {
    set master [$inst getMaster]
    set master_width [$master getWidth]
    set master_height [$master getHeight]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set orientation [$inst getOrient]
    set boxes {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne $layer} continue
            set xl [$shape xMin]
            set yl [$shape yMin]
            set xh [$shape xMax]
            set yh [$shape yMax]
            switch $orientation {
                R0 {
                    lappend boxes [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
                }
                R90 {
                    lappend boxes [list [expr {$x0 + $master_height - $yh}] [expr {$y0 + $xl}] \
                        [expr {$x0 + $master_height - $yl}] [expr {$y0 + $xh}]]
                }
                R270 {
                    lappend boxes [list [expr {$x0 + $yl}] [expr {$y0 + $master_width - $xh}] \
                        [expr {$x0 + $yh}] [expr {$y0 + $master_width - $xl}]]
                }
                default {
                    error "[$inst getName] stands $orientation"
                }
            }
        }
    }
    return $boxes
}

proc overlaps {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}

# Supply shapes of a net, sorted by kind: vias by their bottom layer, wires by layer.
proc net_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                dict lappend shapes via:[[$via getBottomLayer] getName] $box
            } else {
                dict lappend shapes wire:[[$sbox getTechLayer] getName] $box
            }
        }
    }
    return $shapes
}

proc matching {shapes key box} {
    set found {}
    if {[dict exists $shapes $key]} {
        foreach shape [dict get $shapes $key] {
            if {[overlaps $shape $box]} {
                lappend found $shape
            }
        }
    }
    return $found
}

set cache {}
set counts {sram 0 tile 0}
set failures 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_* $master]} {
        set kind sram
        set pins {VDD! VDDARRAY! VSS!}
        set pin_layer Metal4
    } elseif {$master eq "des_tile"} {
        set kind tile
        set pins {VDD VSS}
        set pin_layer Metal5
    } else {
        continue
    }
    dict incr counts $kind
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            puts "FAIL [$inst getName] $pin is on no net"
            incr failures
            continue
        }
        if {![dict exists $cache [$net getName]]} {
            dict set cache [$net getName] [net_shapes $net]
        }
        set shapes [dict get $cache [$net getName]]

        # An SRAM pin is reached when a Metal4 via lands on it, a Metal5 via
        # sits on that landing, and the TopMetal1 strap above has a via up to
        # TopMetal2. A tile pin is on Metal5 already, so its stack starts at
        # the Metal5 via.
        set stacks 0
        foreach box [pin_boxes $inst $pin $pin_layer] {
            if {$kind eq "sram"} {
                set landings [matching $shapes via:Metal4 $box]
            } else {
                set landings [list $box]
            }
            foreach landing $landings {
                foreach upper [matching $shapes via:Metal5 $landing] {
                    foreach strap [matching $shapes wire:TopMetal1 $upper] {
                        if {[llength [matching $shapes via:TopMetal1 $strap]]} {
                            incr stacks
                            break
                        }
                    }
                }
            }
        }
        if {$stacks == 0} {
            puts "FAIL [$inst getName] $pin has no via stack to the grid"
            incr failures
        } else {
            puts "ok   [$inst getName] $pin $stacks stacks"
        }
    }
}

if {[dict get $counts sram] != 10 || [dict get $counts tile] != 4} {
    error "supply check: expected 10 SRAMs and 4 tiles, found [dict get $counts sram] and [dict get $counts tile]"
}
if {$failures} {
    error "supply check: $failures supply pins do not reach the grid"
}
puts "supply check: every supply pin of 10 SRAMs and 4 tiles reaches the grid"
