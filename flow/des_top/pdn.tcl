# des_top power grid

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the top's own cells, TopMetal1 straps north-south and
# TopMetal2 straps east-west over everything, pins on TopMetal2.
set width $::env(STRAP_WIDTH)
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
    -offset [expr {$pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
    -offset [expr {$pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tiles
# The tile's supply pins are its Metal5 straps. The core grid's TopMetal1
# straps cross them and drop straight onto them.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "des_tile"} {
        lappend tiles [$inst getName]
    } elseif {[string match RM_IHPSG13_1P_* $master]} {
        lappend srams $inst
    }
}
define_pdn_grid -macro -name tiles -instances $tiles
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMs
# Upright, an SRAM's Metal4 supply stripes run east-west, parallel to Metal5,
# so no Metal5 strap can cross them. Each SRAM gets its own TopMetal1 straps
# instead, one in the VDD! band next to its pin edge, one in the VDDARRAY!
# band at the far end and one on VSS!, each tied to the stripes below by
# stacked vias that use Metal5 only as landing.
proc supply_band {master pin} {
    set low ""
    set high ""
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            set low [expr {$low eq "" ? [$box yMin] : max($low, [$box yMin])}]
            set high [expr {$high eq "" ? [$box yMax] : min($high, [$box yMax])}]
        }
    }
    # The stretch that every stripe of the pin covers, as a distance from
    # the pin edge (y = 0 of the unturned macro). A few VDD! stripes run the
    # whole depth, so the band is where the shortest of them ends.
    list [microns $low] [microns $high]
}

set sram_strap $::env(SRAM_STRAP_WIDTH)
set groups {}
foreach inst $srams {
    dict lappend groups [list [[$inst getMaster] getName] [$inst getOrient]] [$inst getName]
}
dict for {key names} $groups {
    lassign $key master_name orientation
    set master [[ord::get_db] findMaster $master_name]
    set depth [microns [$master getHeight]]

    lassign [supply_band $master VDD!] vdd_low vdd_high
    lassign [supply_band $master VDDARRAY!] array_low array_high
    set vdd_center [expr {($vdd_low + $vdd_high) / 2}]
    # The VDDARRAY! strap starts just inside its band. Centred in the short
    # band of a 64x64, 4.5 um from the far edge, it was dropped by the grid
    # generator.
    set straps [list \
        VDD $vdd_center \
        VSS [expr {$vdd_center + 1.5 * $sram_strap}] \
        VDD [expr {$array_low + 2.0 + $sram_strap / 2}]]

    regexp {_1P_([0-9]+x[0-9]+)_} $master_name -> size
    set grid sram_${size}_[string tolower $orientation]
    define_pdn_grid -macro -name $grid -instances $names
    foreach {net center} $straps {
        # R90 turns the pin edge east and R270 west; offsets count from the west edge.
        if {$orientation eq "R90"} {
            set offset [expr {$depth - $center - $sram_strap / 2}]
        } else {
            set offset [expr {$center - $sram_strap / 2}]
        }
        add_pdn_stripe -grid $grid -layer TopMetal1 -nets $net -width $sram_strap \
            -pitch [expr {2 * $depth}] -offset [format %.2f $offset]
    }
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
    add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}

pdngen

# Supply check
source flow/des_top/check_supply.tcl

# Checkpoint
write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
