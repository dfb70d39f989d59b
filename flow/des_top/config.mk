# Engine top settings

# Macros
# The tile's views come from its own flow. TILE_VIEW = place_abstract takes
# the views written from its placed database, which let the top start before
# the tile is routed; des_tile takes the routed views. The SRAM views are read
# where the kit keeps them.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TILE_VIEW ?= place_abstract
export TILE_LEF ?= $(CURDIR)/build/des_tile/$(TILE_VIEW).lef
export TILE_LIB_SLOW ?= $(CURDIR)/build/des_tile/$(TILE_VIEW)_slow.lib
export TILE_LIB_TYP ?= $(CURDIR)/build/des_tile/$(TILE_VIEW)_typ.lib
export TILE_LIB_FAST ?= $(CURDIR)/build/des_tile/$(TILE_VIEW)_fast.lib
export SYNTH_BLACKBOXES = des_tile
export MACRO_NAMES = $(SRAM_MACROS) des_tile
export MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) $(TILE_LEF)
export MACRO_LIBS_SLOW = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) $(TILE_LIB_SLOW)
export MACRO_LIBS_TYP = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib) $(TILE_LIB_TYP)
export MACRO_LIBS_FAST = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib) $(TILE_LIB_FAST)
export MACRO_ORIENTATIONS = R0 R90 R270

# Floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT = 1.4
export CORE_MARGIN = 15
export TILE_CHANNEL = 30
export TILE_EAST_CLEARANCE = 30
export TILE_WEST_MARGIN = 30

# The SRAM row starts east of the stream and register logic. Each pair faces
# a capture column between its pin edges, and the pairs stand back to back.
export SRAM_ROW_START = 480
export SRAM_CAPTURE_COLUMN = 80
export SRAM_PAIR_GAP = 20
export SRAM_PIN_KEEPOUT = 5
export SRAM_NORTH_HALO = 40

export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# Scan
# Chains 0 to 15 run through the tiles. The top stitches 16 to 22 on the
# core clock and 23 on the register clock.
export SCAN_FIRST_CHAIN = 16
export SCAN_CHAINS = 24
export SCAN_CHAIN_LIMIT = 1000

# Power grid
export STRAP_WIDTH = 4.0
export STRAP_PITCH = 75.6
export SRAM_STRAP_WIDTH = 8.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_PIN_LAYER = TopMetal2
export PDN_TOP_LAYER = TopMetal2

# Placement
export PLACE_DENSITY = 0.60
