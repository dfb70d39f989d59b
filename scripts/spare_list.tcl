# Spare cells of one database, with their ties, clocks and places

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Kind of a cell, as the list names drivers and loads
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    switch -glob -- [$master getName] {
        sg13g2_tie* { return tie }
        sg13g2_slgcp* - sg13g2_lgcp* { return gate }
        sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return buffer }
        sg13g2_dlh* - sg13g2_dll* { return latch }
        sg13g2_sdf* - sg13g2_dfr* - sg13g2_dff* { return flop }
    }
    return other
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The input port or the cell that drives a net
proc net_driver {net} {
    if {$net eq "NULL"} {
        return none
    }
    set port [input_port $net]
    if {$port ne ""} {
        return port:$port
    }
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
        return none
    }
    set inst [$iterm getInst]
    return [cell_kind $inst]:[$inst getName]
}

# Driver seen through buffers, inverters and delay cells
# The trace ends at a port, a clock gate, a register or any other logic. An
# odd number of inverters on the way is marked with a trailing ~.
proc net_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || [input_port $net] ne ""} {
            break
        }
        set iterm [driver_iterm $net]
        if {$iterm eq "NULL" || [cell_kind [$iterm getInst]] ne "buffer"} {
            break
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    set driver [net_driver $net]
    return [expr {$inverted ? "$driver~" : $driver}]
}

# Loads seen through buffers, inverters and delay cells
proc net_loads {net} {
    set loads {}
    set pending [list $net]
    for {set count 0} {[llength $pending] > 0 && $count < 256} {incr count} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads port:[$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "buffer"} {
                lappend pending [[output_iterm $inst] getNet]
            } else {
                lappend loads $kind:[$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return [expr {[llength $loads] ? [join [lsort $loads] ,] : "none"}]
}

proc load_pins {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Pins of one cell
# Every input gets its net and driver. The flip-flops' clock, reset, scan
# enable and scan input also get the driver seen through buffers, and their
# output the loads seen through them, which is how a chain is followed.
proc pin_fields {inst traced} {
    set fields {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {[$iterm isInputSignal]} {
            lappend fields $pin=$name $pin.driver=[net_driver $net]
            if {$traced && $pin in {CLK RESET_B SCE SCD}} {
                lappend fields $pin.source=[net_source $net]
            }
        } elseif {[$iterm isOutputSignal]} {
            lappend fields $pin=$name
            if {$net ne "NULL"} {
                lappend fields $pin.pins=[load_pins $net]
                if {$traced} {
                    lappend fields $pin.loads=[net_loads $net]
                }
            }
        }
    }
    return $fields
}

# Spare instances and the rest
set spares {}
set others {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend others $inst
    }
}
set spares [lmap entry [lsort -index 0 [lmap inst $spares { list [$inst getName] $inst }]] { lindex $entry 1 }]
set clusters {}
foreach inst $spares {
    if {[regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] -> cluster]} {
        dict set clusters $cluster 1
    }
}

# Utilization
# Cell area over core area, macros included and fillers left out, as the
# utilization check counts it
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}

set list [open $::env(SPARE_LIST) w]
puts $list "# Spare cells of $::env(LEVEL), lengths in um and areas in um2"
puts $list "level $::env(LEVEL)"
puts $list "database $::env(INPUT_DB)"
puts $list "clusters [dict size $clusters]"
puts $list "cells [llength $spares]"
puts $list [format "utilization with_spares=%.2f without_spares=%.2f core=%.1f spares=%.1f" \
    [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * ($cell_area - $spare_area) / $core_area}] \
    $core_area $spare_area]

# Site centres
# A site's centre is the mean centre of the instances that its setting names.
foreach site $::env(SPARE_SITES) {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $others {
        foreach pattern $::env(SPARE_SITE_$site) {
            if {[string match $pattern [$inst getName]]} {
                lassign [centre $inst] x y
                incr count
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                break
            }
        }
    }
    if {$count == 0} {
        puts $list "site $site instances=0"
    } else {
        puts $list "site $site instances=$count x=[um [expr {$sum_x / $count}]] y=[um [expr {$sum_y / $count}]]"
    }
}

# Route ends
if {$::env(SPARE_ROUTE_CLUSTERS) > 0} {
    set ends {}
    foreach patterns [list $::env(SPARE_ROUTE_FROM) $::env(SPARE_ROUTE_TO)] {
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $others {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    lassign [centre $inst] x y
                    incr count
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    break
                }
            }
        }
        if {$count == 0} {
            error "no instance matches $patterns"
        }
        lappend ends [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]
    }
    puts $list [format "route from_x=%s from_y=%s to_x=%s to_y=%s" {*}$ends]
}

# Placement blockages
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $list "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Register whose clock and reset the site flip-flops take
set core_flop NULL
foreach inst $others {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL) && [string match $::env(SPARE_CORE_FLOP) [$inst getName]]} {
        set core_flop $inst
        break
    }
}
if {$core_flop eq "NULL"} {
    puts $list "core_flop -"
} else {
    puts $list [join [concat core_flop [$core_flop getName] [pin_fields $core_flop 1]]]
}

# One line per spare cell
foreach inst $spares {
    set name [$inst getName]
    if {[regexp {^(spare_([a-z]+)[0-9]+)_([a-z0-9_]+)$} $name -> cluster site role]} {
        set fields [list cluster=$cluster site=$site role=$role]
    } else {
        set fields [list cluster=- site=- role=-]
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    lappend fields master=[$master getName] x=[um [$box xMin]] y=[um [$box yMin]] orient=[$inst getOrient] \
        width=[um [$box getDX]] height=[um [$box getDY]] status=[$inst getPlacementStatus] \
        dont_touch=[expr {[$inst isDoNotTouch] ? 1 : 0}]
    set fields [concat $fields [pin_fields $inst [expr {[cell_kind $inst] eq "flop"}]]]
    puts $list [join [concat cell $name $fields]]
}
close $list
puts "spare list: [dict size $clusters] clusters, [llength $spares] cells in $::env(SPARE_LIST)"
