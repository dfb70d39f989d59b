# Every supply pin of every SRAM reaches the TopMetal2 grid

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# Pin shapes on Metal4 in die coordinates. Only upright SRAMs are expected.
proc pin_boxes {inst pin} {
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
            if {[[$shape getTechLayer] getName] ne "Metal4"} continue
            set xl [$shape xMin]
            set yl [$shape yMin]
            set xh [$shape xMax]
            set yh [$shape yMax]
            switch $orientation {
                R90 {
                    lappend boxes [list [expr {$x0 + $master_height - $yh}] [expr {$y0 + $xl}] \
                        [expr {$x0 + $master_height - $yl}] [expr {$y0 + $xh}]]
                }
                R270 {
                    lappend boxes [list [expr {$x0 + $yl}] [expr {$y0 + $master_width - $xh}] \
                        [expr {$x0 + $yh}] [expr {$y0 + $master_width - $xl}]]
                }
                default {
                    error "[$inst getName] is not upright ($orientation)"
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
set srams 0
set failures 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
    incr srams
    foreach pin {VDD! VDDARRAY! VSS!} {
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

        # A stack reaches the pin when a Metal4 via lands on it, a TopMetal1
        # via sits on that landing, and the TopMetal1 strap above it has a
        # via up to TopMetal2.
        set stacks 0
        foreach box [pin_boxes $inst $pin] {
            foreach landing [matching $shapes via:Metal4 $box] {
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

if {$srams != 10} {
    error "expected 10 SRAMs, found $srams"
}
if {$failures} {
    error "$failures SRAM supply pins do not reach the grid"
}
puts "all supply pins of $srams SRAMs reach the grid"
