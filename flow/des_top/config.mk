# Engine top settings

# Macros
# The tile's views come from its own flow. TILE_VIEW = des_tile takes the
# routed views, and place_abstract the views of its placed database, for a
# top run ahead of a tile change. The SRAM views are read where the kit keeps
# them.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TILE_VIEW ?= des_tile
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
export MACRO_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds) $(CURDIR)/build/des_tile/des_tile.gds

# Floorplan
# Release 1.x's core, which 53% utilization and a 1.4:1 aspect gave, kept
# for the drop-in grade
export CORE_UTILIZATION = 53
export CORE_WIDTH = 2868.48
export CORE_HEIGHT = 2052.54
export CORE_ASPECT = 1.4
export CORE_MARGIN = 15
export TILE_CHANNEL = 30
export TILE_EAST_CLEARANCE = 30
export TILE_WEST_MARGIN = 30

# The SRAM row starts east of the stream and register logic. Each pair faces
# a capture column between its pin edges, and the pairs stand back to back.
# The SRAMs block Metal1 to Metal4, so a pair's 400 or so signal nets can
# only leave north through its column. At 80 um the global route of the
# 64-bit pairs overflowed, so the columns are 120 um wide.
export SRAM_ROW_START = 480
export SRAM_CAPTURE_COLUMN = 120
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

# Clock tree
# The clock stage balances on placement estimates, and the trim after
# detailed routing can only add delay. The branches whose routed wires came
# out later than estimated are therefore aimed early: the tiles ahead of the
# top's ungated mean, and the SRAM clocks further ahead of their registers
# than the 0.3 ns wanted. The clock gates' trees are balanced by the tree
# builder itself.
export CLOCK_TILE_LEAD = 0.25
export CLOCK_SRAM_LEAD = 0.5

# The read data of an SRAM goes straight into its capture registers, so the
# trim after routing keeps every one of them at least this far behind the
# SRAM's clock, not only their mean (see flow/des_top/clock_trim.tcl).
export CLOCK_READ_LEAD = 0.2

# The trunk's band height and the register tree's branch point in um (see
# flow/des_top/cts.tcl)
export CLOCK_BAND_Y = 860
export CLOCK_BRANCH_X = 770

# The trunk delay sets the mean arrival at the port registers, which must
# stay within 0.05 ns of release 1.x's 3.69 ns (slow) and 1.57 ns (fast).
# With the spares the routed tree came out about 0.08 ns later than in
# release 2.0, so one trunk buffer (0.094 ns) served where two did. With the
# gated trees' leaves held at their small size (release 3.1) the top's tree
# is deeper, and the mean came out 3.795 ns with that buffer and 3.670 ns
# in flat timing without it.
export CLOCK_TRUNK_DELAY = 0

# Hold at the core clock's outputs is repaired after the clock trim as if
# the data had to stay this much longer after the reference edge, since
# flat timing with the tiles counts their budget from a reference up to
# 0.22 ns later at the fast corner (see flow/des_top/clock_trim.tcl).
export OUTPUT_HOLD_ALLOWANCE = 0.2

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The capture columns are the one crowded place, and nearly every net there
# runs north on Metal2 or Metal4. With the shared reserves (0.65 on Metal2,
# 0.15 above) ten gcell edges in the window pair's column stayed over their
# share, so the top keeps less on both.
export GRT_ADJUST_METAL2 = 0.55
export GRT_ADJUST_UPPER = 0.05
export PDN_PIN_LAYER = TopMetal2
export PDN_TOP_LAYER = TopMetal2

# Placement
export PLACE_DENSITY = 0.60

# Spare cells
# Seven clusters at each datapath output and at the register file, so that
# each can take a 32-bit gate from spares within 150 um. Their flip-flops
# take the core clock and reset of CTRL.vector_raw. Four more stand about
# 300 um apart on the route from the register file to the capture column of
# the vector banks, and 11 follow the logic. The log and vector outputs
# leave through the heads of their FIFOs.
export SPARE_SITES = fifo stream residual log regs
export SPARE_SITE_fifo = u_vector_smooth.fifo_data*
export SPARE_SITE_stream = u_stream_out.*
export SPARE_SITE_residual = u_subtract.res_data*
export SPARE_SITE_log = u_log_convert.fifo_data*
export SPARE_SITE_regs = u_reg_file.*
export SPARE_SITE_CLUSTERS = 7
export SPARE_CORE_FLOP = u_reg_file.vector_raw*
export SPARE_ROUTE_FROM = u_reg_file.*
export SPARE_ROUTE_TO = u_vector_smooth.sorted*
export SPARE_ROUTE_CLUSTERS = 4
export SPARE_LOGIC_CLUSTERS = 11

# Repair
# The SRAMs' input hold times are large and their timing views coarse, so
# hold repair keeps 0.1 ns in hand.
export HOLD_MARGIN = 0.1

# The repair after the clock trim works on sign-off's own extraction and
# keeps 5% of each capacitance limit in hand.
export CAP_MARGIN = 5

# Pictures
export ROUTED_IMAGE_WIDTH = 1000
