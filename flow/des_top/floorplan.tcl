# des_top floorplan: outline, tile row, SRAM row, blockages and pins

source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Instances by master
# Flip-flops count at the scan cell's size, which they take in the next stage.
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set tiles {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
        set area $scan_area
    }
    if {[$master getName] eq "des_tile"} {
        lappend tiles $inst
    } elseif {[string match RM_IHPSG13_1P_* [$master getName]]} {
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $tiles] != 4 || [llength $srams] != 10} {
    error "floorplan: expected 4 tiles and 10 SRAMs, found [llength $tiles] and [llength $srams]"
}

proc find_instance {instances name} {
    foreach inst $instances {
        if {[string match "*${name}*" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no instance $name"
}

# Outline
# The core is release 1.x's, which held the top's own cells, the four tiles
# and the SRAMs at 53% with a 1.4:1 aspect, since both grades must keep that
# outline. The cells of the 160 MHz netlist must fit it within a point.
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_area 0.0
foreach inst $srams {
    set master [$inst getMaster]
    set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area [expr {4 * $tile_width * $tile_height + $sram_area}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
# The tile row ends at the core's east edge, or, where TILE_ROW_EAST is set,
# that many um east of the core's west edge: a wider core keeps the 1.4:1
# core's row end, so that the tiles stand where release 3.1 has them.
set row_east [expr {[info exists ::env(TILE_ROW_EAST)] && $::env(TILE_ROW_EAST) ne "" ? $::env(TILE_ROW_EAST) : $core_width}]
set row_width [expr {$::env(TILE_WEST_MARGIN) + 4 * $tile_width + 3 * $::env(TILE_CHANNEL) + $::env(TILE_EAST_CLEARANCE)}]
if {$row_width > $row_east || $row_east > $core_width} {
    error [format "floorplan: the tile row needs %.2f um of %.2f um, in the core's %.2f um" $row_width $row_east $core_width]
}
set site_width 0.48
set row_height 3.78
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, tiles %.0f um2 (%.2f x %.2f), SRAMs %.0f um2" \
    $cell_area [expr {4 * $tile_width * $tile_height}] $tile_width $tile_height $sram_area]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $utilization]
if {$utilization > $::env(CORE_UTILIZATION) + 1.0} {
    error [format "floorplan: %.1f%% of the core at the start, more than %s%% and a point" $utilization $::env(CORE_UTILIZATION)]
}

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# A derivative's die keeps the aspect that its slot asks for.
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
if {[info exists ::env(DIE_ASPECT)] && $::env(DIE_ASPECT) ne ""} {
    if {abs($die_width / $die_height - $::env(DIE_ASPECT)) > 0.01} {
        error [format "floorplan: die aspect %.3f, not %s +/- 0.01" [expr {$die_width / $die_height}] $::env(DIE_ASPECT)]
    }
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Tracks
# The platform's own tracks miss the cells' grid, so Metal1 to Metal5 take
# the site width and row pitch fractions that the cells use.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Tile row
# u_tile3 sits 30 um from the row's east end, which leaves the clearance for
# the feeder's chain input, and the others follow west at the channel pitch.
# 30 um is not a whole number of sites, so u_tile3 snaps west to keep its
# clearance and the others snap east to keep their channels within 30 um.
set row_right [expr {$row_east == $core_width ? $core_right : $core_left + $row_east}]
set tile_bottom [expr {floor(($core_top - $tile_height) / $row_height) * $row_height}]
set tile_left [expr {$row_right - $::env(TILE_EAST_CLEARANCE) - $tile_width}]
for {set index 3} {$index >= 0} {incr index -1} {
    set inst [find_instance $tiles u_tile$index]
    if {$index == 3} {
        set x [expr {floor($tile_left / $site_width) * $site_width}]
    } else {
        set x [expr {ceil($tile_left / $site_width) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $tile_bottom] -orientation R0 -exact
    set tile_x($index) $x
    set tile_left [expr {$x - $::env(TILE_CHANNEL) - $tile_width}]
}
puts [format "floorplan: tiles at x %.2f %.2f %.2f %.2f, y %.2f" $tile_x(0) $tile_x(1) $tile_x(2) $tile_x(3) $tile_bottom]

# SRAM row
# Pins of these macros lie on one long edge. R90 turns that edge east and
# R270 west, so each pair faces its capture column.
set pairs {
    {u_log_table u_region_table}
    {u_block0 u_block1}
    {u_window0 u_window1}
    {u_vector0 u_vector1}
    {u_vector2 u_vector3}
}
set sram_x [expr {$core_left + $::env(SRAM_ROW_START)}]
set sram_top 0.0
set sram_boxes {}
foreach pair $pairs {
    lassign $pair west east
    foreach name [list $west $east] orientation {R90 R270} {
        set inst [find_instance $srams $name]
        set master [$inst getMaster]
        set width [microns [$master getHeight]]
        set height [microns [$master getWidth]]
        set x [expr {ceil($sram_x / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation -exact
        lappend sram_boxes [list $name $orientation $x $core_bottom [expr {$x + $width}] [expr {$core_bottom + $height}]]
        set sram_top [expr {max($sram_top, $core_bottom + $height)}]
        if {$orientation eq "R90"} {
            set sram_x [expr {$x + $width + $::env(SRAM_CAPTURE_COLUMN)}]
        } else {
            set sram_x [expr {$x + $width + $::env(SRAM_PAIR_GAP)}]
        }
    }
}
foreach inst [concat $tiles $srams] {
    $inst setPlacementStatus FIRM
}
foreach box $sram_boxes {
    puts [format "floorplan: %-15s %s at (%.2f, %.2f) to (%.2f, %.2f)" {*}$box]
}
if {$sram_x > $core_right || $sram_top > $tile_bottom} {
    error "floorplan: the SRAM row does not fit below the tiles"
}

# Rows and keep-outs
cut_rows

# Channels between tiles and the clearance east of u_tile3 stay free of
# cells. East of the row's end, a wider core has a strip the full height of
# the core for logic.
for {set index 0} {$index < 3} {incr index} {
    set left [expr {$tile_x($index) + $tile_width}]
    create_blockage -region [list $left $tile_bottom $tile_x([expr {$index + 1}]) $core_top]
}
create_blockage -region [list [expr {$tile_x(3) + $tile_width}] $tile_bottom $row_right $core_top]
puts [format "floorplan: the band between the SRAM tops and the tiles is %.2f um, %.2f um without the halo" \
    [expr {$tile_bottom - $sram_top}] [expr {$tile_bottom - $sram_top - $::env(SRAM_NORTH_HALO)}]]
if {$row_right < $core_right} {
    puts [format "floorplan: a strip of %.2f x %.2f um east of the tile row's end" \
        [expr {$core_right - $row_right}] [expr {$core_top - $core_bottom}]]
}

# Each SRAM keeps a strip free along its pin edge for pin access, the gap
# between pairs stays empty, and a halo above the row keeps the mouths of the
# capture columns clear for their wiring.
set keepout $::env(SRAM_PIN_KEEPOUT)
set previous_east ""
foreach box $sram_boxes {
    lassign $box name orientation x1 y1 x2 y2
    if {$orientation eq "R90"} {
        create_blockage -region [list $x2 $y1 [expr {$x2 + $keepout}] $y2]
        if {$previous_east ne ""} {
            create_blockage -region [list $previous_east $y1 $x1 $y2]
        }
    } else {
        create_blockage -region [list [expr {$x1 - $keepout}] $y1 $x1 $y2]
        set previous_east $x2
    }
    create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $::env(SRAM_NORTH_HALO)}]]
}

# Pins
# Clocks and resets take the southwest corner, the register port climbs the
# west edge from it, and the streams run along the south edge up to the SRAM
# row. Scan and test pins sit on the west edge between the SRAM row and the
# tiles, nearest the tiles' own scan pins.
set ports {}
foreach term [$block getBTerms] {
    lappend ports [$term getName]
}
proc ports_matching {ports pattern} {
    lsearch -all -inline -glob $ports $pattern
}

set corner_pins {clk s_axil_aclk rst_n s_axil_aresetn}
set register_pins {}
foreach port [ports_matching $ports s_axil_*] {
    if {$port ni $corner_pins} {
        lappend register_pins $port
    }
}
set stream_pins [concat [ports_matching $ports s_axis_*] [ports_matching $ports m_axis_*]]
set test_pins [concat scan_en test_mode [ports_matching $ports scan_in*] [ports_matching $ports scan_out*]]

# place_pin centres the pin on its location, so the location sits half a
# pin length above the edge and the pin stays inside the die.
set x 20.16
foreach port $corner_pins {
    place_pin -pin_name $port -layer $::env(PIN_LAYER_VERTICAL) -location [list $x 0.4] -pin_size {0.2 0.8}
    set x [expr {$x + 4.8}]
}
set stream_left [expr {$x + 10}]
set stream_right [expr {$core_left + $::env(SRAM_ROW_START) - 20}]
set_io_pin_constraint -pin_names $stream_pins -region "bottom:$stream_left-$stream_right"
set_io_pin_constraint -pin_names $register_pins -region "left:20-[expr {20 + 3.0 * [llength $register_pins]}]"
set test_bottom [expr {$sram_top + 20}]
set_io_pin_constraint -pin_names $test_pins -region "left:$test_bottom-[expr {$tile_bottom + 20}]"
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2

# Checkpoint
write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
