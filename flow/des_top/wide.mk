# Wide-outline derivative of the top (release 3.2), read over
# flow/des_top/config.mk with VARIANT=wide. Only what the 2:1 outline
# changes is set here; every other setting is the top's own.

# Outline
# The die is 2:1, since the second chip's slot is. The core keeps release
# 1.x's area (5.888 mm2) with the same margins (15.36 and 15.12 um): 452
# rows of 3.78 um and 7,182 sites of 0.48 um, a die of 3,478.08 x 1,738.80
# um (6.048 mm2, aspect 2.000). The floorplan stops on a die whose aspect is
# more than 0.01 off DIE_ASPECT, and the layout check holds it again.
export CORE_WIDTH = 3447.36
export CORE_HEIGHT = 1708.56
export CORE_ASPECT =
export DIE_ASPECT = 2.0

# Tile row
# The tile row ends where it ends in the 1.4:1 core (2,868.48 um east of the
# core's west edge), so the tiles stand at release 3.1's places, u_tile0 at
# x = 130.08 um. The core's 578.88 um of added width lie east of it: the
# 30 um beside u_tile3 stay blocked for the feeder's chain input, and the
# rest is a strip the full height of the core. The layout check holds the
# tiles at these places.
export TILE_ROW_EAST = 2868.48
export CHECK_TILE_X = 130.08 818.40 1506.72 2195.04

# Clock tree
# The trunk runs along the middle of the band between the SRAM tops and the
# tiles, and the register tree branches at the centre of the top's own
# flip-flops (both derived in flow/des_top/cts.tcl).
export CLOCK_BAND_Y = band
export CLOCK_BRANCH_X = flops
# An SRAM clock pin is hung only on a tree net whose other loads it makes at
# most this much later, in ns. Without it, u_log_table's clock pin slowed
# the net in front of u_log_convert's held-lane gate, whose registers came
# out 0.40 ns late and broke the 0.6 ns skew limit in flat timing.
export HANG_DISTURBANCE = 0.03

# Spare cells
# The route's clusters run from the register file to the vector banks'
# capture column, one at least every 300 um, wherever the two now stand.
export SPARE_ROUTE_TO = u_vector_store.captured*
export SPARE_ROUTE_CLUSTERS = auto
export SPARE_ROUTE_SPACING = 300

# Placement
# The band between the SRAM tops and the tiles is 187 um high, a third of
# release 3.1's, and keeps the feeders. vector_smooth and vector_store, but
# for the registers that capture SRAM read data or drive an SRAM pin, go
# into the room east of the SRAM row and of the tile row.
export PLACE_EAST_CELLS = u_vector_smooth.* u_vector_store.*
# The stream output's registers, which the long way from vector_smooth would
# otherwise draw into the capture columns, stay beside the stream pins.
export PLACE_WEST_CELLS = u_stream_out.*
# The regions hold their cells at half density, which leaves room for the
# buffers that timing-driven placement adds.
export PLACE_REGION_DENSITY = 0.5
