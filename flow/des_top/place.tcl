# des_top placement: capture registers at their SRAM pins, then the shared steps

source flow/open.tcl
# Repair keeps every flip-flop at the scan cell's own size.
set_dont_use [concat $::env(PLATFORM_DONT_USE) sg13g2_dfrbp* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp* sg13g2_dlh* sg13g2_dll*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# Capture registers
# Read data leaves an SRAM about 5.5 ns into the 6.25 ns cycle, so its
# register must sit at the pin. Global placement pulls these registers
# towards their many readers in the north instead, up to 800 um away, so
# each is put in the capture column level with its pin and held there
# through global placement. The read data pins are 11.24 um apart, which
# leaves one register a pin in a single lane.
set keepout $::env(SRAM_PIN_KEEPOUT)
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row [lindex [lsort -integer -index 0 $rows] 0 0]
set row_orient {}
foreach row $rows {
    dict set row_orient [lindex $row 0] [lindex $row 1]
}
set dbu [$block getDbUnitsPerMicron]

set captured {}
set skipped 0
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]]} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || ![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set loads {}
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
        }
        set register [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
        if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
            incr skipped
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set width [[$register getMaster] getWidth]
        if {[$sram getOrient] eq "R90"} {
            set x [expr {[$box xMax] + round($keepout * $dbu)}]
        } else {
            set x [expr {[$box xMin] - round($keepout * $dbu) - $width}]
        }
        set y [expr {$first_row + int(($pin_y - $first_row) / $row_height) * $row_height}]
        $register setLocation $x $y
        $register setOrient [dict get $row_orient $y]
        $register setPlacementStatus FIRM
        lappend captured $register
    }
}
puts "capture: [llength $captured] registers placed at their SRAM pins, $skipped read data pins without a single register"

# Tie cells
# Synthesis leaves one tie-high net of about 4,000 pins, mostly the RESET_B
# pins of flip-flops without a reset. Timing-driven placement would buffer
# that net for its fanout limit, so each load gets its own tie cell first.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Regions of a wider core
# In a wider core whose band between the SRAM tops and the tiles is low, the
# logic that PLACE_EAST_CELLS names goes into the room east of the SRAM row,
# and the logic that PLACE_WEST_CELLS names to the south edge west of the
# SRAM row, beside the stream pins. Each is a region that global and
# detailed placement keep its cells in. Global placement keeps all other
# cells out of a region, so each is only as large as its cells need at
# PLACE_REGION_DENSITY: the east one a strip beside the SRAM row from the
# core's south edge to the tiles, the west one a strip along the south edge.
# Registers that capture SRAM read data or drive an SRAM pin stay out of
# both, beside their macros. The 1.4:1 top names none.
# The netlist is flat, and only registers keep their module's name. A
# region takes the named registers, and with them every gate whose outputs
# reach only those registers and such gates: the logic that computes their
# next state.
proc region_members {block patterns excluded} {
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
                break
            }
        }
        if {!$match || [$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} continue
        if {[dict exists $excluded $name]} continue
        dict set members $name 1
    }
    # Gates in the input cones of the named registers
    set cone {}
    set queue [dict keys $members]
    while {[llength $queue] > 0} {
        set inst [$block findInst [lindex $queue end]]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [$other getInst]
                set master [$driver getMaster]
                if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
                set name [$driver getName]
                if {![dict exists $cone $name] && ![dict exists $members $name]} {
                    dict set cone $name 1
                    lappend queue $name
                }
            }
        }
    }
    # Gates that also drive anything outside leave, until none does.
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $cone] {
            set inst [$block findInst $name]
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0} {
                    set outside 1
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        set load_name [[$load getInst] getName]
                        if {![dict exists $members $load_name] && ![dict exists $cone $load_name]} {
                            set outside 1
                            break
                        }
                    }
                }
                if {$outside} break
            }
            if {$outside} {
                dict unset cone $name
                set changed 1
            }
        }
    }
    list [dict keys $members] [dict keys $cone]
}

set east_cells [expr {[info exists ::env(PLACE_EAST_CELLS)] ? $::env(PLACE_EAST_CELLS) : ""}]
set west_cells [expr {[info exists ::env(PLACE_WEST_CELLS)] ? $::env(PLACE_WEST_CELLS) : ""}]
if {$east_cells ne "" || $west_cells ne ""} {
    set core [$block getCoreArea]
    set sram_west [$core xMax]
    set sram_east 0
    set row_east 0
    set tile_bottom [[[$block findInst u_tile0] getBBox] yMin]
    set sram_drivers {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
        set sram_west [expr {min($sram_west, [[$inst getBBox] xMin])}]
        set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} continue
            foreach other [$net getITerms] {
                set driver [[$other getInst] getName]
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential] && ![dict exists $sram_drivers $driver]} {
                    dict set sram_drivers $driver 1
                }
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] == $tile_bottom} {
            set row_east [expr {max($row_east, [$box xMax])}]
        }
    }
    # Pin edges face west too, so each room keeps a keep-out from the SRAM row.
    set keepout [expr {round($::env(SRAM_PIN_KEEPOUT) * $dbu)}]
    set site [[lindex [$block getRows] 0] getSite]
    foreach {room patterns} [list east $east_cells west $west_cells] {
        if {$patterns eq ""} continue
        lassign [region_members $block $patterns $sram_drivers] registers gates
        set area 0.0
        foreach name [concat $registers $gates] {
            set master [[$block findInst $name] getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set room_area [expr {$area / $::env(PLACE_REGION_DENSITY)}]
        if {$room eq "east"} {
            set left [expr {$sram_east + $keepout}]
            set width [expr {int(ceil($room_area / ($tile_bottom - [$core yMin]) / [$site getWidth])) * [$site getWidth]}]
            set box [list $left [$core yMin] [expr {min([$core xMax], $left + $width)}] $tile_bottom]
        } else {
            set right [expr {$sram_west - $keepout}]
            set height [expr {int(ceil($room_area / ($right - [$core xMin]) / [$site getHeight])) * [$site getHeight]}]
            set box [list [$core xMin] [$core yMin] $right [expr {min($tile_bottom, [$core yMin] + $height)}]]
        }
        set region [odb::dbRegion_create $block ${room}_logic]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        foreach name [concat $registers $gates] {
            $region addInst [$block findInst $name]
        }
        puts [format "%s logic: %d registers and %d gates of %s, %.0f um2, in (%.2f, %.2f) to (%.2f, %.2f)" \
            $room [llength $registers] [llength $gates] $patterns [expr {$area / $dbu / $dbu}] \
            {*}[lmap value $box { expr {double($value) / $dbu} }]]
    }
    puts "regions: [dict size $sram_drivers] registers that drive SRAM pins are left to the placer, beside their macros"
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach register $captured {
    $register setPlacementStatus PLACED
}

# Core reset source
# The core reset's bypass, and the last hold stage that feeds it, drive the
# reset pins of the whole core and the tiles. Global placement leaves them
# beside the reset pin at the southwest corner with synthesis's buffers, and
# the repair then strings buffers from there to the far end of the die
# (recovery +0.11 ns on the wide outline's first layout with the hold
# stages). The buffers are taken out, and both cells moved to the middle of
# the reset pins, so that the repair below buffers the net from there. The
# stage's input has a whole cycle to cross the die.
set reset_bypass [$block findInst u_core_reset.u_bypass.u_cell]
set reset_buffers {}
set reset_nets [list [[$reset_bypass findITerm X] getNet]]
while {[llength $reset_nets]} {
    set net [lindex $reset_nets 0]
    set reset_nets [lrange $reset_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend reset_buffers [$inst getName]
            lappend reset_nets [[$inst findITerm X] getNet]
        }
    }
}
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}
set reset_net [[$reset_bypass findITerm X] getNet]
set load_count 0
set x_sum 0.0
set y_sum 0.0
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            incr load_count
        }
    }
}
set reset_x [expr {round($x_sum / $load_count)}]
set reset_y [expr {round($y_sum / $load_count)}]
set reset_stage [[[[$reset_bypass findITerm A0] getNet] getFirstOutput] getInst]
foreach inst [list $reset_stage $reset_bypass] {
    $inst setLocation $reset_x $reset_y
}
puts [format "core reset: %d buffers taken out, %s and %s moved to the middle of %d loads, (%.1f, %.1f) um" \
    [llength $reset_buffers] [$reset_stage getName] [$reset_bypass getName] $load_count \
    [expr {$reset_x / $dbu}] [expr {$reset_y / $dbu}]]

# SRAM ties
# The tie repair above gives each SRAM test and delay pin a cell of its own.
# Up to eight neighbours along a macro's pin edge share one instead, the
# middle one, and the net is marked so that no later repair splits it again.
set tie_share_limit 8
set tie_share_span [expr {round(60.0 * $dbu)}]
set tie_cells_before 0
set tie_cells_after 0
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
foreach sram $srams {
    set tied {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] > 0} continue
        set tie ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tie [$other getInst]
            } elseif {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$tie eq "" || $loads != 1} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend tied [list [expr {$pin_x + $pin_y}] [[$tie getMaster] getName] $iterm $tie]
    }
    incr tie_cells_before [llength $tied]

    # Runs along the edge, high and low ties apart
    set groups {}
    foreach kind {sg13g2_tielo sg13g2_tiehi} {
        set group {}
        foreach entry [lsort -integer -index 0 $tied] {
            lassign $entry place master
            if {$master ne $kind} continue
            if {[llength $group] == $tie_share_limit || ([llength $group] > 0 && $place - [lindex $group 0 0] > $tie_share_span)} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        if {[llength $group] > 0} {
            lappend groups $group
        }
    }

    foreach group $groups {
        set kept [lindex $group [expr {[llength $group] / 2}] 3]
        set output [lindex [lmap iterm [$kept getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        foreach entry $group {
            lassign $entry place master iterm tie
            if {$tie eq $kept} continue
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
        $net setDoNotTouch 1
        incr tie_cells_after
    }
}
puts "SRAM ties: $tie_cells_before pins share $tie_cells_after tie cells"

# Spare cells
source flow/spares.tcl

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
write_verilog $::env(OUTPUT_NAME).v

# Timing at the slow corner, with derates and uncertainty
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/5_place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
