# Tile floorplan: outline, rows, tracks and pins

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell area after scan replacement
# Every flip-flop (a sequential cell with a D pin, so not the clock gates)
# becomes the scan cell at the next stage, so it is counted at that cell's
# area.
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]

# Outline
# The width comes from the top's tile row. The row count is release 1.x's,
# the least that held its cells at 60%, since both grades must keep that
# outline. The cells of the 160 MHz netlist must fit it within a point.
set site [[lindex [[$block getDb] getLibs] 0] findSite CoreSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)
set width $::env(TILE_WIDTH)
set core_width [expr {$width - 2 * $margin}]
set rows $::env(TILE_ROWS)
set height [expr {$rows * $row_height + 2 * $margin}]
set utilization [expr {100.0 * $cell_area / ($core_width * $rows * $row_height)}]

puts [format "Cells %d, flip-flops %d, area after scan %.0f um2" [llength [$block getInsts]] $flops $cell_area]
puts [format "Outline %.2f x %.2f um, %d rows, utilization %.1f%%" $width $height $rows $utilization]
if {$utilization > $::env(CORE_UTILIZATION) + 1.0} {
    error [format "floorplan: %.1f%% of the core at the start, more than %s%% and a point" $utilization $::env(CORE_UTILIZATION)]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Chain pins
# Each chain input on the east edge faces the chain output of the same name
# on the west edge of the next tile, so both get the same height.
set chain_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match chain_in_* [$bterm getName]]} {
        lappend chain_inputs [$bterm getName]
    }
}
set chain_inputs [lsort -dictionary $chain_inputs]
set pitch $::env(CHAIN_PIN_PITCH)
set bottom [expr {$height / 2 - $pitch * ([llength $chain_inputs] - 1) / 2.0}]
set bottom [expr {round($bottom / 0.48) * 0.48}]
set index 0
foreach input $chain_inputs {
    set output [string map {chain_in_ chain_out_} $input]
    if {[$block findBTerm $output] eq "NULL"} {
        error "chain input $input has no output $output"
    }
    set y [expr {$bottom + $index * $pitch}]
    place_pin -pin_name $input -layer $::env(PIN_LAYER_HORIZONTAL) \
        -location [list $width $y] -pin_size {0.4 0.4} -force_to_die_boundary
    place_pin -pin_name $output -layer $::env(PIN_LAYER_HORIZONTAL) \
        -location [list 0 $y] -pin_size {0.4 0.4} -force_to_die_boundary
    incr index
}

# Clock pin
# The clock enters at the middle of the south edge, under the centre of the
# tile's own tree.
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) \
    -location [list [expr {round($width / 2 / 0.48) * 0.48}] 0] -pin_size {0.4 0.4} -force_to_die_boundary

# South pins
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match chain_* $name] && $name ne "clk" && [$bterm getSigType] ni {POWER GROUND}} {
        lappend south_pins $name
    }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
