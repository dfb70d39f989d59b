# Matching tile settings

# Floorplan
# The width is set by the top's tile row. The height is release 1.x's 192
# rows, which 60% utilization gave, kept for the drop-in grade.
export TILE_WIDTH = 658.56
export TILE_ROWS = 192
export CORE_UTILIZATION = 60
export CORE_MARGIN = 4.8
export PIN_LAYER_VERTICAL = Metal2
export PIN_LAYER_HORIZONTAL = Metal3
export CHAIN_PIN_PITCH = 4.8

# Scan
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 1000

# Power grid
export PDN_PIN_LAYER = Metal5
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 50.4

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.68
export MACRO_ORIENTATIONS =

# Spare cells
# Three clusters beside the input registers give flip-flops on the ungated
# clock and the tile's reset. The other 13 follow the element rows, and
# their flip-flops take the group clock and reset of their neighbours.
export SPARE_SITES = control
export SPARE_SITE_control = *_in$$* reset_copy*
export SPARE_SITE_CLUSTERS = 3
export SPARE_CORE_FLOP = sad_enable_in*
export SPARE_ROUTE_CLUSTERS = 0
export SPARE_LOGIC_CLUSTERS = 13
