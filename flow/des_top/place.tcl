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

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach register $captured {
    $register setPlacementStatus PLACED
}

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
