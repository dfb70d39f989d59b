# Pongola-DES build

LEVEL ?= des_tile
THREADS ?= 4
export LEVEL THREADS

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan scan pdn place image equiv early check-constraints check-layout ci clean \
	stitch cts groute route final gds views routed-image signoff eco eco-picture

# Level short names
tile-%:
	$(MAKE) LEVEL=des_tile $*

top-%:
	$(MAKE) LEVEL=des_top $*

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export LIB_SLOW = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_TYP = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# Cells the platform bars, and in synthesis every flip-flop but the one whose
# pins map onto the scan cell. Synthesis leaves sg13g2_slgcp_1 free because
# clock_gate instantiates it.
export PLATFORM_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
	sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
export SCAN_CELL = sg13g2_sdfrbpq_1

# Speed grade
# One layout per level is built against the 160 MHz grade's constraints, and
# the configurations of both grades judge it (des_tile and des_top at
# 140 MHz, des_tile_160 and des_top_160 at 160 MHz). The constraint files take
# the functional periods from CLK_PERIOD_NS and AXIL_PERIOD_NS, and scan
# shift keeps 20 ns. GRADE picks the configuration, the design file and the
# periods of the own timing scripts. The flow's stages always take the build
# grade's periods, so no call with GRADE=140 starts a stage.
BUILD_GRADE = 160
GRADE ?= $(BUILD_GRADE)
GRADES = 140 160
GRADE_PERIODS_140 = 7.142 14.284
GRADE_PERIODS_160 = 6.25 12.5
GRADE_CONFIG_140 =
GRADE_CONFIG_160 = _160
ifeq ($(GRADE_PERIODS_$(GRADE)),)
$(error GRADE must be one of $(GRADES))
endif
export CLK_PERIOD_NS = $(word 1,$(GRADE_PERIODS_$(BUILD_GRADE)))
export AXIL_PERIOD_NS = $(word 2,$(GRADE_PERIODS_$(BUILD_GRADE)))
GRADE_CLK_PERIOD = $(word 1,$(GRADE_PERIODS_$(GRADE)))
GRADE_AXIL_PERIOD = $(word 2,$(GRADE_PERIODS_$(GRADE)))
GRADE_SUFFIX = _$(GRADE)
CONFIG_SUFFIX = $(GRADE_CONFIG_$(GRADE))

# Level
# ECO=NAME takes the level's ECO of that name: its design file, build folder
# and layout stages.
ECO ?=
ECO_SUFFIX = $(if $(ECO),_$(ECO))
# VARIANT=wide takes the top's wide-outline derivative (release 3.2): the
# same RTL, bench and tile laid out again in a 2:1 die at the 160 MHz grade
# only, with its design file (designs/des_top_wide_160.json), its settings
# over the top's own (flow/des_top/wide.mk), its build folder
# (build/des_top_wide) and its configuration (signoff/des_top_wide_160.toml).
VARIANT ?=
VARIANTS = wide
VARIANT_SUFFIX = $(if $(VARIANT),_$(VARIANT))
ifneq ($(VARIANT),)
ifneq ($(LEVEL)$(GRADE),des_top160)
$(error VARIANT=$(VARIANT) is a derivative of des_top at the 160 MHz grade only)
endif
endif
OWN_SUFFIX = $(VARIANT_SUFFIX)$(ECO_SUFFIX)
LEVEL_GRADES = $(if $(VARIANT),$(BUILD_GRADE),$(GRADES))
DESIGN_FILE = designs/$(LEVEL)$(OWN_SUFFIX)$(CONFIG_SUFFIX).json
# The flow's stages read the build grade's design file at any GRADE.
FLOW_DESIGN_FILE = designs/$(LEVEL)$(OWN_SUFFIX)$(GRADE_CONFIG_$(BUILD_GRADE)).json
LEVEL_CONFIG = flow/$(LEVEL)/config.mk
VARIANT_CONFIG = $(if $(VARIANT),flow/$(LEVEL)/$(VARIANT).mk)
include $(LEVEL_CONFIG) $(VARIANT_CONFIG)

export DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["top"])')
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
export SDC_FILE = constraints/$(LEVEL).sdc
export SIGNOFF_MODE ?= func
export MACRO_LEFS ?=
export MACRO_LIBS_SLOW ?=
export MACRO_LIBS_FAST ?=
export MACRO_LIBS_TYP ?=
export MACRO_GDS ?=
export SYNTH_PARAMETERS ?=

include tools/tools.mk

# Build folders
B = build/$(LEVEL)$(OWN_SUFFIX)
LOGS = $(B)/logs
export RESULTS_DIR = $(B)
export REPORTS_DIR = $(B)/reports
export NETLIST = $(B)/1_synth.v
export STAGES_DIR = $(B)/1_synth_stages

$(shell mkdir -p $(B)/logs $(B)/reports)

# Content keys
# A key holds the hash of everything a stage reads. It is rewritten only
# when that changes, and each checkpoint depends on its key alone.
define write_key
@{ cat $(filter-out FORCE,$^); echo '$(KEY_TEXT)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/$(1).tcl)
KEY_TEXT = $(LEVEL) $(THREADS) $(CLK_PERIOD_NS) $(AXIL_PERIOD_NS) $(SIGNOFF_MODE) $(SYNTH_DONT_USE) $(PLATFORM_DONT_USE) $(SCAN_CELL)

# Synthesis
$(B)/1_synth.key: $(RTL_FILES) $(FLOW_DESIGN_FILE) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(LEVEL_CONFIG) $(VARIANT_CONFIG) FORCE
	$(write_key)

$(NETLIST): $(B)/1_synth.key
	rm -rf $(STAGES_DIR)
	$(run_synth)

synth: $(NETLIST)

# Floorplan
$(B)/2_floorplan.key: $(B)/1_synth.key $(call stage_script,floorplan) flow/open.tcl $(SDC_FILE) $(LEVEL_CONFIG) $(VARIANT_CONFIG) FORCE
	$(write_key)

$(B)/2_floorplan.odb: export INPUT_DB =
$(B)/2_floorplan.odb: export OUTPUT_NAME = $(B)/2_floorplan
$(B)/2_floorplan.odb: $(B)/2_floorplan.key | $(NETLIST)
	$(call run_pnr,$(call stage_script,floorplan),2_floorplan)

floorplan: $(B)/2_floorplan.odb

# Scan replacement
$(B)/3_scan.key: $(B)/2_floorplan.key $(call stage_script,scan) flow/open.tcl FORCE
	$(write_key)

$(B)/3_scan.odb: export INPUT_DB = $(B)/2_floorplan.odb
$(B)/3_scan.odb: export OUTPUT_NAME = $(B)/3_scan
$(B)/3_scan.odb: $(B)/3_scan.key | $(B)/2_floorplan.odb
	$(call run_pnr,$(call stage_script,scan),3_scan)

scan: $(B)/3_scan.odb

# Power grid
$(B)/4_pdn.key: $(B)/3_scan.key $(call stage_script,pdn) flow/open.tcl FORCE
	$(write_key)

$(B)/4_pdn.odb: export INPUT_DB = $(B)/3_scan.odb
$(B)/4_pdn.odb: export OUTPUT_NAME = $(B)/4_pdn
$(B)/4_pdn.odb: $(B)/4_pdn.key | $(B)/3_scan.odb
	$(call run_pnr,$(call stage_script,pdn),4_pdn)

pdn: $(B)/4_pdn.odb

# Placement
$(B)/5_place.key: $(B)/4_pdn.key $(call stage_script,place) flow/open.tcl flow/spares.tcl $(SDC_FILE) FORCE
	$(write_key)

$(B)/5_place.odb: export INPUT_DB = $(B)/4_pdn.odb
$(B)/5_place.odb: export OUTPUT_NAME = $(B)/5_place
$(B)/5_place.odb: $(B)/5_place.key | $(B)/4_pdn.odb
	$(call run_pnr,$(call stage_script,place),5_place)

place: $(B)/5_place.odb

# Settings of the later stages, which a level's config.mk may override
export SCAN_FIRST_CHAIN ?= 0
export CTS_CLUSTER_SIZE ?= 8
export CTS_MAX_SKEW ?= 0.15
# Leaf buffers of eight clock pins each. Small inverters at the leaves took
# a fifth off the clock power of both levels' trees at the clock stage, with
# the clock slew at the registers still under 0.12 ns at the typical corner.
export CTS_SINK_BUFFER ?= sg13g2_inv_2
export CLOCK_TILE_LEAD ?= 0
export CLOCK_SRAM_LEAD ?= 0.3
export CLOCK_TRUNK_DELAY ?= 0
export HANG_DISTURBANCE ?=
# The kit's resistance per cut in ohms, which the sign-off extraction sets
# and the top's clock trim sets likewise before it extracts
export CUT_RESISTANCE ?= Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export SETUP_MARGIN ?= 0.05
# The top's logic shrinks at global route only where setup keeps the 0.25 ns
# floor plus the 0.07 ns by which flat timing reads its stream ports worse.
DOWNSIZE_MARGIN_des_top = 0.32
export DOWNSIZE_MARGIN = $(DOWNSIZE_MARGIN_$(LEVEL))
# Behind the top's clock trim, hold is repaired on sign-off's own extraction,
# which read within 0.01 ns of sign-off on release 3.0's top, so the margin
# there need only keep 0.02 ns over the 0.05 ns that sign-off asks for.
TRIM_HOLD_MARGIN_des_top = 0.07
export TRIM_HOLD_MARGIN = $(TRIM_HOLD_MARGIN_$(LEVEL))
export HOLD_MARGIN ?= 0.05
export SURPLUS_SETUP ?= 0.5
export GRT_ADJUST_METAL2 ?= 0.65
export GRT_ADJUST_METAL3 ?= 0.5
export GRT_ADJUST_UPPER ?= 0.15
export ANTENNA_DIODE ?= sg13g2_antennanp
export ANTENNA_MARGIN ?= 10
export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
LATE_KEY_TEXT = $(SCAN_FIRST_CHAIN) $(SCAN_CHAINS) $(SCAN_CHAIN_LIMIT) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) $(CTS_SINK_BUFFER) $(CLOCK_TILE_LEAD) $(CLOCK_SRAM_LEAD) $(CLOCK_TRUNK_DELAY) $(CUT_RESISTANCE) \
	$(SETUP_MARGIN) $(HOLD_MARGIN) $(SURPLUS_SETUP) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) \
	$(ANTENNA_DIODE) $(ANTENNA_MARGIN) $(FILL_CELLS)$(if $(DOWNSIZE_MARGIN), $(DOWNSIZE_MARGIN))$(if $(TRIM_HOLD_MARGIN), $(TRIM_HOLD_MARGIN))$(if $(CAP_MARGIN), $(CAP_MARGIN))$(if $(CLOCK_READ_LEAD), $(CLOCK_READ_LEAD))$(if $(HANG_DISTURBANCE), $(HANG_DISTURBANCE))

define write_late_key
@{ cat $(filter-out FORCE,$^); echo '$(KEY_TEXT) $(LATE_KEY_TEXT)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Scan stitching
$(B)/6_stitch.key: $(B)/5_place.key $(call stage_script,stitch) flow/open.tcl FORCE
	$(write_late_key)

$(B)/6_stitch.odb: export INPUT_DB = $(B)/5_place.odb
$(B)/6_stitch.odb: export OUTPUT_NAME = $(B)/6_stitch
$(B)/6_stitch.odb: $(B)/6_stitch.key | $(B)/5_place.odb
	$(call run_pnr,$(call stage_script,stitch),6_stitch)

stitch: $(B)/6_stitch.odb

# Clock tree
LATE_COMMON = flow/open_corners.tcl flow/report.tcl $(SDC_FILE) $(wildcard flow/$(LEVEL)/clock_*.tcl)

$(B)/7_cts.key: $(B)/6_stitch.key $(call stage_script,cts) $(LATE_COMMON) FORCE
	$(write_late_key)

$(B)/7_cts.odb: export INPUT_DB = $(B)/6_stitch.odb
$(B)/7_cts.odb: export OUTPUT_NAME = $(B)/7_cts
$(B)/7_cts.odb: $(B)/7_cts.key | $(B)/6_stitch.odb
	$(call run_pnr,$(call stage_script,cts),7_cts)

cts: $(B)/7_cts.odb

# Global route
$(B)/8_groute.key: $(B)/7_cts.key $(call stage_script,groute) $(LATE_COMMON) FORCE
	$(write_late_key)

$(B)/8_groute.odb: export INPUT_DB = $(B)/7_cts.odb
$(B)/8_groute.odb: export OUTPUT_NAME = $(B)/8_groute
$(B)/8_groute.odb: $(B)/8_groute.key | $(B)/7_cts.odb
	$(call run_pnr,$(call stage_script,groute),8_groute)

groute: $(B)/8_groute.odb

# Detailed route
$(B)/9_route.key: $(B)/8_groute.key $(call stage_script,route) $(LATE_COMMON) FORCE
	$(write_late_key)

$(B)/9_route.odb: export INPUT_DB = $(B)/8_groute.odb
$(B)/9_route.odb: export OUTPUT_NAME = $(B)/9_route
$(B)/9_route.odb: $(B)/9_route.key | $(B)/8_groute.odb
	$(call run_pnr,$(call stage_script,route),9_route)

route: $(B)/9_route.odb

# Final database, netlist and parasitics
# An ECO's final database comes from its own routed stage.
ROUTED = $(if $(ECO),11_eco,9_route)

$(B)/10_final.key: $(B)/$(ROUTED).key $(call stage_script,finish) $(LATE_COMMON) FORCE
	$(write_late_key)

$(B)/10_final.odb: export INPUT_DB = $(B)/$(ROUTED).odb
$(B)/10_final.odb: export OUTPUT_NAME = $(B)/10_final
$(B)/10_final.odb: $(B)/10_final.key | $(B)/$(ROUTED).odb
	$(call run_pnr,$(call stage_script,finish),10_final)

final: $(B)/10_final.odb

# Functional ECO of a released layout
# The patched RTL is synthesized as the level's own RTL is. The plan lists
# what the released routed netlist lacks, and the ECO stage edits, places
# and routes that on the released database, which the level's own make call
# builds. Stage keys hold the released final key, so a new release layout
# redoes the ECO.
ifneq ($(ECO),)
RELEASED = build/$(LEVEL)
# The standard cells' default_max_fanout, which new loads must keep to
export ECO_MAX_FANOUT = 8
ECO_STAMP = build/eco/$(ECO)/.stamp

$(ECO_STAMP): $(wildcard eco/$(ECO)/*.patch) $(wildcard rtl/*.sv model/*.py tb/*.sv)
	$(MAKE) eco-sources
	touch $@

$(filter build/eco/%,$(RTL_FILES)): $(ECO_STAMP)

$(B)/11_eco_plan.txt: $(NETLIST) $(RELEASED)/10_final.key eco/$(ECO)/plan.py scripts/eco_plan.py
	$(call need_files,$(RELEASED)/10_final.v $(RELEASED)/10_final.def)
	python3 eco/$(ECO)/plan.py --layout $(RELEASED)/10_final.v --def $(RELEASED)/10_final.def --patched $(NETLIST) \
		$(foreach lib,$(LIB_SLOW) $(MACRO_LIBS_SLOW),--liberty $(lib)) --max-fanout $(ECO_MAX_FANOUT) \
		--out $@ > $(LOGS)/11_eco_plan.log 2>&1 || { tail -20 $(LOGS)/11_eco_plan.log; exit 1; }
	grep -E '^(select|write|read|drawn|[0-9]+ spare)' $(LOGS)/11_eco_plan.log

# The ECO's stage connects the plan's pins on the released database, routes
# the changed nets in a scratch session that holds every other wire, and
# splices that wiring into the patched DEF, which it then reads back.
ECO_STAGE_SCRIPTS = $(call stage_script,eco) flow/des_top/eco_route.tcl flow/des_top/eco_read.tcl scripts/eco_splice.py

$(B)/11_eco.key: $(B)/11_eco_plan.txt $(RELEASED)/10_final.key $(ECO_STAGE_SCRIPTS) $(LATE_COMMON) FORCE
	$(write_late_key)

$(B)/11_eco.odb: export INPUT_DB = $(RELEASED)/10_final.odb
$(B)/11_eco.odb: export OUTPUT_NAME = $(B)/11_eco
$(B)/11_eco.odb: export ECO_PLAN = $(B)/11_eco_plan.txt
$(B)/11_eco.odb: export ECO_NETS = $(B)/11_eco_nets.txt
$(B)/11_eco.odb: export ECO_DEF = $(B)/11_eco_patched.def
$(B)/11_eco.odb: export ECO_ROUTED_DEF = $(B)/11_eco_routed.def
$(B)/11_eco.odb: export ECO_FINAL_DEF = $(B)/11_eco.def
$(B)/11_eco.odb: $(B)/11_eco.key
	$(call run_pnr,$(call stage_script,eco),11_eco_connect)
	$(call run_pnr,flow/des_top/eco_route.tcl,11_eco_route)
	python3 scripts/eco_splice.py --patched $(B)/11_eco_patched.def --routed $(B)/11_eco_routed.def \
		--nets $(B)/11_eco_nets.txt --tech-lef $(TECH_LEF) --drc $(REPORTS_DIR)/11_eco_routed_drc.rpt \
		--antenna $(REPORTS_DIR)/11_eco_routed_antenna.rpt \
		--base $(RELEASED)/10_final.def --out $(B)/11_eco.def > $(LOGS)/11_eco_splice.log 2>&1 \
		|| { tail -20 $(LOGS)/11_eco_splice.log; exit 1; }
	$(call run_pnr,flow/des_top/eco_read.tcl,11_eco_read)

eco: $(B)/11_eco.odb

# Picture of the ECO's cells among the released ones
ECO_PICTURE = doc/images/$(LEVEL)_$(ECO)_cells.png

$(ECO_PICTURE): $(B)/10_final.odb scripts/eco_picture.py
	spares=$$(awk '/^use/ {printf " --cells %s", $$2}' $(B)/11_eco_plan.txt); \
		$(PYTHON_EXE) scripts/eco_picture.py --def $(B)/10_final.def --lef $(SC_LEF) --cells 'eco_$(ECO)_*' \
		$$spares --out $@

eco-picture: $(ECO_PICTURE)
endif

# Second bench
# The hold runs that only the testbench's own tasks can judge form the top
# configurations' second bench ([[extra_bench]]), which the sign-off command
# plays only in its mutant and coverage checks. This target runs each of them
# on the level's RTL and wants BENCH PASS as the last line.
# EXTRA_BENCH_FILES=... runs them on other sources, such as release 1.0's RTL,
# where every hold run must fail.
EXTRA_BENCH_DIR = $(B)/extra_bench
EXTRA_BENCH_FILES ?= $(RTL_FILES)
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
.PHONY: extra-bench

extra-bench:
	mkdir -p $(EXTRA_BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(EXTRA_BENCH_FILES) \
		$$(python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))') \
		> $(EXTRA_BENCH_DIR)/files.f
	python3 scripts/extra_runs.py signoff/$(SIGNOFF_NAME).toml > $(EXTRA_BENCH_DIR)/runs.txt
	@failed=0; count=0; while read -r args; do \
		count=$$((count + 1)); log=$(EXTRA_BENCH_DIR)/run_$$count.log; \
		timeout $(SIM_SECONDS) $(call run_sim,$(EXTRA_BENCH_DIR)/files.f,des_tb) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS  $$args"; else echo "FAIL  $$args ($$log)"; failed=$$((failed + 1)); fi; \
	done < $(EXTRA_BENCH_DIR)/runs.txt; \
	echo "$@: $$((count - failed)) of $$count runs passed"; test $$failed -eq 0

# Layout stream with the kit's cells
$(B)/$(LEVEL).gds: $(B)/10_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(B)/10_final.def -rd gds_file=$@ -rd top=$(DESIGN_TOP) \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
		-rd cell_gds="$(CELL_GDS) $(MACRO_GDS)" > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

gds: $(B)/$(LEVEL).gds

# Views for the level above, one corner a session
VIEWS = $(B)/$(LEVEL).lef $(B)/$(LEVEL)_slow.lib $(B)/$(LEVEL)_typ.lib $(B)/$(LEVEL)_fast.lib
$(VIEWS): export INPUT_DB = $(B)/10_final.odb
$(VIEWS): export VIEW_FILE = $@
$(B)/$(LEVEL).lef: export VIEW = lef
$(B)/$(LEVEL)_slow.lib: export VIEW = slow
$(B)/$(LEVEL)_slow.lib: export VIEW_LIBS = $(LIB_SLOW) $(MACRO_LIBS_SLOW)
$(B)/$(LEVEL)_typ.lib: export VIEW = typ
$(B)/$(LEVEL)_typ.lib: export VIEW_LIBS = $(LIB_TYP) $(MACRO_LIBS_TYP)
$(B)/$(LEVEL)_fast.lib: export VIEW = fast
$(B)/$(LEVEL)_fast.lib: export VIEW_LIBS = $(LIB_FAST) $(MACRO_LIBS_FAST)

$(VIEWS): $(B)/10_final.odb flow/views.tcl $(SDC_FILE)
	$(call run_pnr,flow/views.tcl,views_$(notdir $@))

views: $(VIEWS)

# Views under the other grade's constraints
# The views above take the build grade's periods. views-140 writes the
# timing views again under the 140 MHz constraints, and compare-views
# records what differs between the two sets in runs/views_by_grade_LEVEL.txt.
OTHER_GRADE = 140
OTHER_VIEWS = $(foreach corner,slow typ fast,$(B)/$(LEVEL)_$(OTHER_GRADE)_$(corner).lib)
$(OTHER_VIEWS): export CLK_PERIOD_NS = $(word 1,$(GRADE_PERIODS_$(OTHER_GRADE)))
$(OTHER_VIEWS): export AXIL_PERIOD_NS = $(word 2,$(GRADE_PERIODS_$(OTHER_GRADE)))
$(OTHER_VIEWS): export INPUT_DB = $(B)/10_final.odb
$(OTHER_VIEWS): export VIEW_FILE = $@
$(B)/$(LEVEL)_$(OTHER_GRADE)_slow.lib: export VIEW = slow
$(B)/$(LEVEL)_$(OTHER_GRADE)_slow.lib: export VIEW_LIBS = $(LIB_SLOW) $(MACRO_LIBS_SLOW)
$(B)/$(LEVEL)_$(OTHER_GRADE)_typ.lib: export VIEW = typ
$(B)/$(LEVEL)_$(OTHER_GRADE)_typ.lib: export VIEW_LIBS = $(LIB_TYP) $(MACRO_LIBS_TYP)
$(B)/$(LEVEL)_$(OTHER_GRADE)_fast.lib: export VIEW = fast
$(B)/$(LEVEL)_$(OTHER_GRADE)_fast.lib: export VIEW_LIBS = $(LIB_FAST) $(MACRO_LIBS_FAST)

$(OTHER_VIEWS): $(B)/10_final.odb flow/views.tcl $(SDC_FILE)
	$(call run_pnr,flow/views.tcl,views_$(notdir $@))

.PHONY: views-140 compare-views
views-140: $(OTHER_VIEWS)

compare-views: $(VIEWS) $(OTHER_VIEWS) scripts/compare_views.py
	python3 scripts/compare_views.py --level $(LEVEL)$(ECO_SUFFIX) --commit $$(git rev-parse --short HEAD) \
		$(foreach corner,slow typ fast,--pair $(corner) $(B)/$(LEVEL)_$(corner).lib $(B)/$(LEVEL)_$(OTHER_GRADE)_$(corner).lib) \
		--out runs/views_by_grade_$(LEVEL)$(ECO_SUFFIX).txt

# Picture of the routed layout
ROUTED_IMAGE = doc/images/$(LEVEL)$(VARIANT_SUFFIX).png

$(ROUTED_IMAGE): $(B)/10_final.odb flow/routed_image.tcl
	mkdir -p $(@D)
	DEF_FILE=$(B)/10_final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/routed_image.tcl > $(LOGS)/routed_image.log 2>&1

routed-image: $(ROUTED_IMAGE)

# Small picture of the routed layout with its tiles and SRAMs labelled
OUTLINE_PICTURE = doc/images/$(LEVEL)$(VARIANT_SUFFIX)_outline.png
.PHONY: outline-picture

$(OUTLINE_PICTURE): $(B)/10_final.odb scripts/outline_picture.py scripts/eco_picture.py
	$(PYTHON_EXE) scripts/outline_picture.py --def $(B)/10_final.def $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
		--width 800 --out $@

outline-picture: $(OUTLINE_PICTURE)

# Full sign-off
# With a level given (make tile-signoff, make LEVEL=des_top GRADE=140
# signoff), that level's run at one grade. Plain 'make signoff' rebuilds both
# levels to GDS and runs the command on each level at 140 and then 160 MHz,
# the tile's runs ahead of the top's, which read them. Then come the
# project's own scripts: flat timing and the weight loop at both grades, the
# strict antenna reading, utilization, the scan shift through every chain and
# the four-state reset checks on the final netlists, and the second bench.
SIGNOFF_NAME = $(LEVEL)$(OWN_SUFFIX)$(CONFIG_SUFFIX)
ALL_CONFIGS = des_tile des_tile_160 des_top des_top_160 $(foreach eco,$(ECO_NAMES),des_top_$(eco) des_top_$(eco)_160)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs.
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS

ifeq ($(origin LEVEL),command line)
signoff: $(B)/$(LEVEL).gds $(VIEWS)
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_NAME)
else
signoff:
	$(MAKE) LEVEL=des_tile gds views
	$(MAKE) LEVEL=des_tile GRADE=140 signoff
	$(MAKE) LEVEL=des_tile GRADE=160 signoff
	$(MAKE) LEVEL=des_top gds
	$(MAKE) LEVEL=des_top GRADE=140 signoff
	$(MAKE) LEVEL=des_top GRADE=160 signoff
	for eco in $(ECO_NAMES); do \
		$(MAKE) LEVEL=des_top ECO=$$eco gds && \
		$(MAKE) LEVEL=des_top ECO=$$eco GRADE=140 signoff && \
		$(MAKE) LEVEL=des_top ECO=$$eco GRADE=160 signoff || exit 1; \
	done
	for eco in "" $(ECO_NAMES); do for grade in $(GRADES); do \
		$(MAKE) LEVEL=des_top ECO=$$eco GRADE=$$grade flat-timing && \
		$(MAKE) LEVEL=des_top ECO=$$eco GRADE=$$grade loop-report || exit 1; \
	done; done
	$(MAKE) antenna-check
	for eco in $(ECO_NAMES); do $(MAKE) LEVEL=des_top ECO=$$eco antenna-check || exit 1; done
	$(MAKE) utilization
	for eco in $(ECO_NAMES); do $(MAKE) LEVEL=des_top ECO=$$eco utilization || exit 1; done
	$(MAKE) LEVEL=des_tile scan-shift
	$(MAKE) LEVEL=des_top scan-shift
	for eco in $(ECO_NAMES); do $(MAKE) LEVEL=des_top ECO=$$eco scan-shift || exit 1; done
	$(MAKE) LEVEL=des_tile reset-xcheck NETLIST=build/des_tile/10_final.v
	$(MAKE) LEVEL=des_top reset-xcheck NETLIST=build/des_top/10_final.v
	for eco in $(ECO_NAMES); do $(MAKE) LEVEL=des_top ECO=$$eco reset-xcheck NETLIST=build/des_top_$$eco/10_final.v || exit 1; done
	$(MAKE) LEVEL=des_top extra-bench
	for eco in $(ECO_NAMES); do $(MAKE) LEVEL=des_top ECO=$$eco extra-bench || exit 1; done
endif

# Release
# The sign-off command with its release bars, on the layouts that the last
# make signoff built: make signoff release rebuilds and judges in one call.
# Each configuration gets its own folder, so the full runs' reports stay.
.PHONY: release

release:
	$(call need_files,build/des_tile/des_tile.gds build/des_top/des_top.gds $(foreach eco,$(ECO_NAMES),build/des_top_$(eco)/des_top.gds))
	for name in $(ALL_CONFIGS); do \
		signoff run signoff/$$name.toml --release --out build/signoff/$$name.release || exit 1; \
	done

# Derivative
# make signoff-wide builds and judges the wide-outline derivative: the
# tile at 160 MHz, whose run the derivative's configuration reads, then
# des_top_wide_160, then the project's own scripts on the derivative's
# layout: flat timing, the scan ports flat in func and shift, the weight
# loop, the strict antenna reading,
# utilization, the scan shift through every chain and the four-state reset
# check on its final netlist. make release-wide gives its release bars.
WIDE = LEVEL=des_top VARIANT=wide GRADE=160
WIDE_CONFIGS = des_top_wide_160
.PHONY: signoff-wide release-wide

signoff-wide:
	$(MAKE) LEVEL=des_tile gds views
	$(MAKE) LEVEL=des_tile GRADE=160 signoff
	$(MAKE) $(WIDE) gds
	$(MAKE) $(WIDE) signoff
	$(MAKE) $(WIDE) flat-timing
	$(MAKE) $(WIDE) flat-scan
	$(MAKE) $(WIDE) loop-report
	$(MAKE) $(WIDE) antenna-check
	$(MAKE) $(WIDE) utilization
	$(MAKE) $(WIDE) scan-shift
	$(MAKE) $(WIDE) reset-xcheck NETLIST=build/des_top_wide/10_final.v

release-wide:
	$(call need_files,build/des_tile/des_tile.gds build/des_top_wide/des_top.gds)
	for name in $(WIDE_CONFIGS); do \
		signoff run signoff/$$name.toml --release --out build/signoff/$$name.release || exit 1; \
	done

# Excerpts of the last full and release runs for runs/signoff/
.PHONY: signoff-excerpt

signoff-excerpt:
	for name in $(ALL_CONFIGS) $(WIDE_CONFIGS); do \
		python3 scripts/signoff_excerpt.py --report build/signoff/$$name/report.json \
			$$(test -f build/signoff/$$name.release/report.json && echo --release build/signoff/$$name.release/report.json) \
			--out runs/signoff/$$name.txt || exit 1; \
	done

# ECO sources
# An ECO's RTL, model and testbench changes are patches in eco/NAME/,
# applied to copies of rtl/, model/ and tb/ under build/eco/NAME/, so that
# the released sources stay as they are. The stage keys hash the copies'
# content, so a fresh copy starts no stage again. No ECO is open: ECO 1, the
# weight hold, is part of the sources since release 2.0, and ECO 2, the
# vector zero, since release 3.0. ECO 2 was made in metal only on the spare
# cells of release 2.1's routed base top (commit 8df27e9); its plan
# (eco/vector_zero/plan.py), connect stage, scratch route and splice stay
# for the next ECO.
ECO_NAMES =
.PHONY: eco-sources

eco-sources:
	for name in $(ECO_NAMES); do \
		rm -rf build/eco/$$name.new && mkdir -p build/eco/$$name.new && cp -r rtl model tb build/eco/$$name.new/ && \
		for patch in $$(ls eco/$$name/*.patch 2>/dev/null); do \
			patch -s -p1 -d build/eco/$$name.new < $$patch || exit 1; \
		done && \
		find build/eco/$$name.new -name '*.orig' -delete && \
		rm -rf build/eco/$$name && mv build/eco/$$name.new build/eco/$$name || exit 1; \
	done

# Picture
IMAGE = doc/images/$(LEVEL)$(VARIANT_SUFFIX)_place.png

$(IMAGE): $(B)/5_place.odb $(call stage_script,image)
	mkdir -p $(@D)
	DEF_FILE=$(B)/5_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $(call stage_script,image) > $(LOGS)/image.log 2>&1

image: $(IMAGE)

# Constraint, macro and supply checks on the placed design
MODES = func shift

check-constraints: $(B)/5_place.odb
	for mode in $(MODES); do \
		SIGNOFF_MODE=$$mode DEF_FILE=$(B)/5_place.def openroad -no_splash -exit flow/check_design.tcl \
			> $(LOGS)/check_design_$$mode.log 2>&1 || { tail -30 $(LOGS)/check_design_$$mode.log; exit 1; }; \
		tail -1 $(LOGS)/check_design_$$mode.log; \
	done

# Equivalence of the placed netlist with the RTL
equiv: $(B)/5_place.odb
	$(call run_equiv,$(B)/5_place.v,$(B)/equiv,equiv)
	tail -3 $(LOGS)/equiv.log

# Early sign-off of constraints and taps
early: $(B)/5_place.odb
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(B)/5_place.def --out build/signoff/$(SIGNOFF_NAME).early

# Floorplan and scan targets
# The spare check reads the list of the stitched database, which holds the
# spares as placed and their flip-flops in the chains. Both checks run, also
# when the first fails. A derivative's settings are read over the level's.
LAYOUT_CONFIGS = $(foreach config,$(LEVEL_CONFIG) $(VARIANT_CONFIG),--config $(config))
check-layout: $(B)/5_place.odb $(B)/6_stitch_spares.txt
	python3 scripts/check_layout.py --def $(B)/5_place.def $(LAYOUT_CONFIGS) --level $(LEVEL); layout=$$?; \
		python3 scripts/check_spares.py --list $(B)/6_stitch_spares.txt $(LAYOUT_CONFIGS) --level $(LEVEL) \
		&& test $$layout -eq 0

# The layout check on the derivative's placed DEF with the die of the plan's
# first draft, 3,462.24 x 1,746.36 um (aspect 1.983), in place of its own,
# must fail on the top's outline and on nothing else.
BAD_DIE = 0 0 3462240 1746360
.PHONY: check-layout-bad

check-layout-bad:
	@test "$(VARIANT)" = wide || { echo "$@: run it with VARIANT=wide"; exit 1; }
	$(call need_files,$(B)/5_place.def)
	mkdir -p $(B)/layout_bad
	sed -E 's/^DIEAREA .*;/DIEAREA ( $(word 1,$(BAD_DIE)) $(word 2,$(BAD_DIE)) ) ( $(word 3,$(BAD_DIE)) $(word 4,$(BAD_DIE)) ) ;/' \
		$(B)/5_place.def > $(B)/layout_bad/5_place_bad_die.def
	@grep -q '^DIEAREA ( $(word 1,$(BAD_DIE)) $(word 2,$(BAD_DIE)) ) ( $(word 3,$(BAD_DIE)) $(word 4,$(BAD_DIE)) ) ;' \
		$(B)/layout_bad/5_place_bad_die.def || { echo "$@: the die was not replaced"; exit 1; }
	@output=$$(python3 scripts/check_layout.py --def $(B)/layout_bad/5_place_bad_die.def $(LAYOUT_CONFIGS) --level $(LEVEL)); \
		code=$$?; echo "$$output"; \
		failed=$$(echo "$$output" | sed -n 's/^FAIL //p' | tr '\n' ','); \
		test $$code -eq 1 -a "$$failed" = "top outline," \
		|| { echo "$@: expected FAIL on the top outline alone, the check ended with $$code"; exit 1; }
	@echo "$@: PASS, the check fails on a die of the wrong aspect"

# Spare cell lists
# The stitched database's list serves the layout check, and the final
# database's goes into the hand-off, where a later ECO finds its spares.
SPARE_LISTS = $(B)/6_stitch_spares.txt $(B)/10_final_spares.txt
$(SPARE_LISTS): export SPARE_LIST = $@
$(B)/6_stitch_spares.txt: export INPUT_DB = $(B)/6_stitch.odb
$(B)/10_final_spares.txt: export INPUT_DB = $(B)/10_final.odb

$(B)/6_stitch_spares.txt: $(B)/6_stitch.odb scripts/spare_list.tcl
	$(call run_pnr,scripts/spare_list.tcl,6_stitch_spares)

$(B)/10_final_spares.txt: $(B)/10_final.odb scripts/spare_list.tcl
	$(call run_pnr,scripts/spare_list.tcl,10_final_spares)

spare-list: $(B)/10_final_spares.txt

# The spare check on a hand-edited tile list must fail on the tie fan-out
# and the scan chains, and on nothing else.
SPARE_BAD_LIST = tests/cases/spare_list_bad/des_tile_spares.txt
.PHONY: spare-list check-spares-bad

check-spares-bad:
	@output=$$(python3 scripts/check_spares.py --list $(SPARE_BAD_LIST) --config flow/des_tile/config.mk --level des_tile); \
		code=$$?; echo "$$output"; \
		failed=$$(echo "$$output" | sed -n 's/^FAIL //p' | tr '\n' ','); \
		test $$code -eq 1 -a "$$failed" = "tie fan-out,scan chains," \
		|| { echo "$@: expected FAIL on the tie fan-out and scan chains alone, the check ended with $$code"; exit 1; }
	@echo "$@: PASS, the check fails on the bad list"

ci: check-constraints equiv early check-layout

clean:
	rm -rf $(B)

# Tile views for the top
# Until the tile is routed, the top reads views of the tile's placed and
# stitched database (TILE_VIEW = place_abstract in flow/des_top/config.mk).
# The synthesis key holds the tile's views, so a new tile rebuilds the top.
ifeq ($(LEVEL),des_top)
$(B)/1_synth.key: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)

TILE_PLACED = build/des_tile/6_stitch.odb
TILE_ABSTRACT = $(CURDIR)/build/des_tile/place_abstract
TILE_PLACED_VIEWS = $(TILE_ABSTRACT).lef $(TILE_ABSTRACT)_slow.lib $(TILE_ABSTRACT)_typ.lib $(TILE_ABSTRACT)_fast.lib
$(TILE_PLACED_VIEWS): export INPUT_DB = $(TILE_PLACED)
$(TILE_PLACED_VIEWS): export VIEW_FILE = $@
$(TILE_PLACED_VIEWS): export VIEW_SDC = constraints/des_tile.sdc
$(TILE_ABSTRACT).lef: export VIEW = lef
$(TILE_ABSTRACT)_slow.lib: export VIEW = slow
$(TILE_ABSTRACT)_slow.lib: export VIEW_LIBS = $(LIB_SLOW)
$(TILE_ABSTRACT)_typ.lib: export VIEW = typ
$(TILE_ABSTRACT)_typ.lib: export VIEW_LIBS = $(LIB_TYP)
$(TILE_ABSTRACT)_fast.lib: export VIEW = fast
$(TILE_ABSTRACT)_fast.lib: export VIEW_LIBS = $(LIB_FAST)

$(TILE_PLACED_VIEWS): $(TILE_PLACED) flow/des_top/tile_views.tcl constraints/des_tile.sdc
	$(call run_pnr,flow/des_top/tile_views.tcl,tile_$(notdir $@))

# The tile is built in its own make call, which must not inherit the top's
# exported settings.
$(TILE_PLACED):
	@echo "$@ is missing: run make tile-stitch first"; exit 1

placed-tile-views: $(TILE_PLACED_VIEWS)
endif

# Own simulation checks
# reset-xcheck runs the level's RTL, and scan-shift its stitched netlist. A
# netlist given on the command line (NETLIST=build/des_tile/5_place.v) takes
# the place of either. Neither target depends on the netlist, because the
# synthesis rule would then rebuild it under that name.
.PHONY: reset-xcheck scan-shift

SHORT_LEVEL = $(LEVEL:des_%=%)
GIVEN_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
RESET_PORTS = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", [])))')
SIM_SECONDS ?= 900

CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
	$(if $(SRAM_MACROS),$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_MODEL_DIR)/$(macro).v)

# The top's netlist holds the tile as a black box.
TILE_NETLIST ?= build/des_tile/10_final.v
LEVEL_NETLISTS = $(1) $(if $(filter des_top,$(LEVEL)),$(TILE_NETLIST))

define need_files
@for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
endef

# Run a bench and hold its log to the pass line.
# $(1) folder, $(2) bench module, $(3) design files, $(4) more simulator options
define run_check
printf '%s\n' +define+FUNCTIONAL +incdir+$(1) $(SIM_MODELS) $(3) > $(1)/files.f
timeout $(SIM_SECONDS) $(call run_sim,$(1)/files.f,$(2)) $(SIM_CHECK_OPTIONS) $(4) > $(1)/sim.log 2>&1 \
	|| { tail -30 $(1)/sim.log; echo "$@: the simulation failed"; exit 1; }
@grep "^$@: PASS" $(1)/sim.log || { tail -30 $(1)/sim.log; echo "$@: no pass line"; exit 1; }
endef

# Four-state reset
XCHECK_DIR = $(B)/reset_xcheck
XCHECK_DESIGN = $(if $(GIVEN_NETLIST),$(call LEVEL_NETLISTS,$(GIVEN_NETLIST)),$(RTL_FILES))

reset-xcheck:
	mkdir -p $(XCHECK_DIR)
	$(call need_files,$(XCHECK_DESIGN))
	@echo "$@: $(DESIGN_TOP) from $(or $(GIVEN_NETLIST),RTL)"
	$(call run_check,$(XCHECK_DIR),$(SHORT_LEVEL)_reset_xcheck,$(XCHECK_DESIGN) \
		tests/reset_xcheck/$(SHORT_LEVEL)_reset_xcheck.sv,$(if $(GIVEN_NETLIST),$(SIM_NETLIST_OPTIONS)))

# Scan shift through every chain
# An ECO's chains are also held to those of the released netlist that it
# started from. Only the flops that its plan adds may be new there, and
# every other flop must keep its chain and its place in it.
SCAN_DIR = $(B)/scan_shift
SCAN_NETLIST = $(or $(GIVEN_NETLIST),$(firstword $(wildcard $(B)/10_final.v $(B)/6_stitch.v)))
SCAN_LIBERTY = $(LIB_SLOW) $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
SCAN_REFERENCE ?= $(if $(ECO),build/$(LEVEL)/10_final.v)
SCAN_ECO_PLAN ?= $(if $(ECO),$(B)/11_eco_plan.txt)

scan-shift:
	@test -n "$(SCAN_NETLIST)" || { echo "$@: $(LEVEL) has no stitched netlist; build it or give NETLIST=..."; exit 1; }
	mkdir -p $(SCAN_DIR)
	$(call need_files,$(call LEVEL_NETLISTS,$(SCAN_NETLIST)) $(if $(SCAN_REFERENCE),$(call LEVEL_NETLISTS,$(SCAN_REFERENCE)) $(SCAN_ECO_PLAN)))
	python3 scripts/chains.py --top $(DESIGN_TOP) $(foreach file,$(call LEVEL_NETLISTS,$(SCAN_NETLIST)),--netlist $(file)) \
		$(foreach file,$(SCAN_LIBERTY),--liberty $(file)) --resets $(RESET_PORTS) --limit $(SCAN_CHAIN_LIMIT) \
		$(if $(SCAN_REFERENCE),$(foreach file,$(call LEVEL_NETLISTS,$(SCAN_REFERENCE)),--reference $(file)) --eco-plan $(SCAN_ECO_PLAN)) \
		--header $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.txt; \
		status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status
	$(call run_check,$(SCAN_DIR),$(SHORT_LEVEL)_scan_shift,$(call LEVEL_NETLISTS,$(SCAN_NETLIST)) \
		tests/scan_shift/scan_shift_check.sv tests/scan_shift/$(SHORT_LEVEL)_scan_shift.sv,$(SIM_NETLIST_OPTIONS))

# Project checks
# The landing checks in one target: the model's tests, the testbench with
# mutants and coverage at the top, the tile tested where it stands, the
# tile's flow through placement with its design checks, equivalence, early
# sign-off and layout checks, the tile's back end to a stitched netlist for
# the scan shift, the top's synthesis with its early sign-off, the top's
# placement with its layout and spare checks, the spare check on its bad
# list, the four-state reset checks of both levels and the second bench, and
# the wide-outline derivative's flow through placement with its layout and
# spare checks, the layout check seen to fail on a die of the wrong aspect,
# and its early sign-off on the placed DEF. The bench checks run on the
# 160 MHz configurations, whose period the bench takes; the derivative's RTL
# and bench are the top's, so they are not run again for it.
SIGNOFF_JOBS ?= 8
.PHONY: check check-model check-bench check-top-early bench-mutants bench-top bench-tile

check-model:
	python3 -m pytest -q model

# The top's mutants, the top's bench with coverage and the tile's bench run
# side by side, with the machine's 15 cores shared out between them.
MUTANT_JOBS ?= 8
BENCH_JOBS ?= 4
TILE_BENCH_JOBS ?= 3

check-bench:
	$(MAKE) -j 3 bench-mutants bench-top bench-tile
	$(MAKE) eco-sources
	for eco in $(ECO_NAMES); do \
		signoff run signoff/des_top_$${eco}_160.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/des_top_$${eco}_160.bench || exit 1; \
	done

bench-mutants:
	signoff run signoff/des_top_160.toml --only lock,design,mutants -j $(MUTANT_JOBS) --out build/signoff/des_top_160.mutants

bench-top:
	signoff run signoff/des_top_160.toml --only lock,design,bench,coverage -j $(BENCH_JOBS) --out build/signoff/des_top_160.bench

bench-tile:
	signoff run signoff/des_tile_160.toml --only lock,design,bench -j $(TILE_BENCH_JOBS) --out build/signoff/des_tile_160.bench

# The top's early sign-off judges the DEF that CI places, as for the tile
# and the derivative, so taps, the scan outputs' budgets and whether each
# exception matches a path are judged as well.
check-top-early:
	$(MAKE) LEVEL=des_tile views
	$(MAKE) LEVEL=des_top GRADE=160 early

check: check-model check-bench
	$(MAKE) tile-ci
	$(MAKE) tile-reset-xcheck
	$(MAKE) top-reset-xcheck
	$(MAKE) LEVEL=des_top extra-bench
	$(MAKE) check-top-early
	$(MAKE) top-check-layout
	$(MAKE) check-spares-bad
	$(MAKE) tile-scan-shift
	$(MAKE) $(WIDE) check-layout
	$(MAKE) $(WIDE) check-layout-bad
	$(MAKE) $(WIDE) early

# Layout power estimate
# The workload run's ports, dumped from the RTL at the top and at u_tile0,
# drive the router's own power estimate of one stage's database at the
# typical corner: make LEVEL=des_top flow-power STAGE=7_cts. It judges a
# change at the stage where it shows, ahead of the sign-off power check on
# the routed layout, and reads lower than that check (38.5 against 46.8 mW
# on release 2.1's routed top), so only differences between layouts count.
# FLOW_POWER_SPEF=FILE times the stage with extracted parasitics.
.PHONY: workload-vcd flow-power

POWER_DIR = build/power
WORKLOAD_VCD = $(POWER_DIR)/workload.vcd
POWER_SCOPE_des_top = des_tb/dut
POWER_SCOPE_des_tile = des_tb/dut/u_tile0
STAGE ?= 7_cts
FLOW_POWER_SPEF ?=
FLOW_POWER_REPORT = $(REPORT_DIR)/flow_power_$(LEVEL)_$(STAGE).txt

workload-vcd:
	$(MAKE) LEVEL=des_top GRADE=160 $(WORKLOAD_VCD)

$(WORKLOAD_VCD): $(RTL_FILES) tb/des_tb.sv scripts/workload_dump.sv
	mkdir -p $(POWER_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) tb/des_tb.sv scripts/workload_dump.sv \
		> $(POWER_DIR)/files.f
	timeout $(SIM_SECONDS) $(call run_sim,$(POWER_DIR)/files.f,des_tb) --top workload_dump \
		+test=workload +period_ns=$(BENCH_PERIOD) +dump=$@ > $(POWER_DIR)/sim.log 2>&1 || { tail -20 $(POWER_DIR)/sim.log; exit 1; }
	@test "$$(tail -1 $(POWER_DIR)/sim.log)" = "BENCH PASS" || { rm -f $@; echo "$@: the workload run failed"; exit 1; }

flow-power: export INPUT_DB = $(B)/$(STAGE).odb
flow-power: export SPEF = $(FLOW_POWER_SPEF)
flow-power: export POWER_VCD = $(WORKLOAD_VCD)
flow-power: export POWER_SCOPE = $(POWER_SCOPE_$(LEVEL))
flow-power: export POWER_INSTANCES = $(POWER_DIR)/$(LEVEL)_$(STAGE)_instances.txt
flow-power:
	$(call need_files,$(B)/$(STAGE).odb)
	$(MAKE) workload-vcd
	mkdir -p $(LOGS) $(REPORT_DIR)
	$(call run_pnr,tools/flow_power.tcl,flow_power_$(STAGE))
	{ echo "Power estimate of build/$(LEVEL)/$(STAGE).odb on the workload's ports, commit $$(git rev-parse --short HEAD)"; \
		grep -E "^(Toggle coverage|Played|report_power|Energy|Group|Sequential|Combinational|Clock|Macro|Total)\b" $(LOGS)/flow_power_$(STAGE).log; } \
		> $(FLOW_POWER_REPORT)
	@test "$$(grep -c '^Total ' $(FLOW_POWER_REPORT))" = 1 || { echo "$@: no power table in $(LOGS)/flow_power_$(STAGE).log"; exit 1; }
	cat $(FLOW_POWER_REPORT)

# Power breakdown of each configuration's last sign-off run, by class, unit
# and cell kind, with each SRAM's accesses a block and each flip-flop's
# clock source, into runs/power_breakdown_TAG_NAME.txt. POWER_RUNS and
# POWER_LAYOUTS point at another checkout's build folder.
.PHONY: power-breakdown power-breakdown-level

TAG ?= $(shell git rev-parse --short HEAD)
POWER_RUNS ?= build/signoff
POWER_LAYOUTS ?= build
POWER_NOTE ?= of commit $(shell git rev-parse --short HEAD)
POWER_RUN = $(POWER_RUNS)/$(SIGNOFF_NAME)
POWER_UNITS_des_tile = \
	--unit 'u_element\.(nxt_value|tail_value)=element NXT and TAIL chains' \
	--unit 'u_element\.=element datapath' \
	--unit '^(g_group\[\d+\]\.pixel|pixel_in|limit_in)\[=broadcast' \
	--unit '^(g_group|u_minimum|[a-z_]+_in\b|reset_copy)=control and minimum'
POWER_SRAMS_des_top = --activity $(POWER_RUN)/activity/activity.tcl --period $(GRADE_CLK_PERIOD) \
	$(foreach macro,$(SRAM_MACROS),--liberty $(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib) \
	--block-cycles $$(python3 -c 'import json; print(json.load(open("$(POWER_RUN)/report.json"))["figures"]["bench_block_cycles"])')

power-breakdown:
	for level in des_tile des_top; do for grade in $(GRADES); do \
		$(MAKE) LEVEL=$$level GRADE=$$grade power-breakdown-level || exit 1; \
	done; done

power-breakdown-level:
	$(call need_files,$(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv $(POWER_LAYOUTS)/$(LEVEL)/10_final.v)
	{ echo "Generated by scripts/power_breakdown.py (make power-breakdown) from the sign-off run $(SIGNOFF_NAME) $(POWER_NOTE)"; \
		python3 scripts/power_breakdown.py --report $(POWER_RUN)/report.json --instances $(POWER_RUN)/power/instances.tsv \
			--netlist $(POWER_LAYOUTS)/$(LEVEL)/10_final.v $(POWER_UNITS_$(LEVEL)) $(POWER_SRAMS_$(LEVEL)) \
			--title "$(SIGNOFF_NAME), power on test=workload at the typical corner"; } > runs/power_breakdown_$(TAG)_$(SIGNOFF_NAME).txt

# Own timing and utilization checks
# Flat timing and the weight loop report link both levels, so they always
# run with the top's settings. They time the layout at the periods of GRADE
# (160 by default), in build/timing_GRADE, with the parasitics of that
# grade's sign-off runs, and their reports in build/reports end in _GRADE.
# TOP_DB=build/des_top/7_cts.odb times that checkpoint in place of the
# newest one.
.PHONY: flat-inputs flat-timing loop-report utilization utilization-level

TIMING_DIR = build/timing$(OWN_SUFFIX)$(GRADE_SUFFIX)
REPORT_DIR = build/reports
FLAT_REPORT = $(REPORT_DIR)/flat_timing$(OWN_SUFFIX)$(GRADE_SUFFIX).txt
LOOP_REPORT = $(REPORT_DIR)/weight_loop$(OWN_SUFFIX)$(GRADE_SUFFIX)
export TIMING_DIR

flat-inputs flat-timing flat-scan loop-report: export CLK_PERIOD_NS = $(GRADE_CLK_PERIOD)
flat-inputs flat-timing flat-scan loop-report: export AXIL_PERIOD_NS = $(GRADE_AXIL_PERIOD)
flat-inputs flat-timing flat-scan loop-report: export TOP_DB ?=
flat-inputs flat-timing flat-scan loop-report: export TILE_SIGNOFF = build/signoff/des_tile$(CONFIG_SUFFIX)
flat-timing: export INSERTION_LIMIT ?= 5.1
flat-timing: export SKEW_LIMIT ?= 0.6
flat-timing: export SRAM_LEAD ?= 0.3
flat-timing: export SRAM_LEAD_TOLERANCE ?= 0.1
flat-timing: export TILE_LATENCY_TOLERANCE ?= 0.05
# Release 1.x's mean clock arrival at the top's port registers, which the
# integration notes give the chip, and the band that a drop-in grade keeps;
# the wide-outline derivative, for another chip, records its own
flat-timing: export PORT_ARRIVAL_SLOW ?= $(if $(VARIANT),record,3.69)
flat-timing: export PORT_ARRIVAL_FAST ?= $(if $(VARIANT),record,1.57)
flat-timing: export PORT_ARRIVAL_TOLERANCE ?= 0.05
loop-report: export LOOP_REGISTER ?= u_subtract.u_weight_loop.weight
loop-report: export LOOP_PARASITICS ?= signoff

ifeq ($(LEVEL),des_top)
# The tile's own Liberty view is left out, so that it links from its netlist.
flat-timing flat-scan loop-report: export SRAM_LIBS_SLOW = $(filter-out $(TILE_LIB_SLOW),$(MACRO_LIBS_SLOW))
flat-timing flat-scan loop-report: export SRAM_LIBS_FAST = $(filter-out $(TILE_LIB_FAST),$(MACRO_LIBS_FAST))
flat-inputs flat-timing flat-scan loop-report: export TOP_BUILD = $(B)
flat-inputs flat-timing flat-scan loop-report: export TOP_SIGNOFF = build/signoff/$(SIGNOFF_NAME)

flat-inputs:
	mkdir -p $(TIMING_DIR) $(REPORT_DIR)
	$(call run_pnr,scripts/flat_inputs.tcl,flat_inputs$(GRADE_SUFFIX))

flat-timing: flat-inputs
	rm -f $(TIMING_DIR)/flat_slow.txt $(TIMING_DIR)/flat_fast.txt
	CORNER=slow $(call run_pnr,scripts/flat_timing.tcl,flat_timing_slow$(GRADE_SUFFIX))
	CORNER=fast $(call run_pnr,scripts/flat_timing.tcl,flat_timing_fast$(GRADE_SUFFIX))
	{ echo "Grade: $(GRADE) MHz, clk $(GRADE_CLK_PERIOD) ns, s_axil_aclk $(GRADE_AXIL_PERIOD) ns"; \
		cat $(TIMING_DIR)/flat_slow.txt $(TIMING_DIR)/flat_fast.txt; } > $(FLAT_REPORT)
	@cat $(FLAT_REPORT)
	@! grep -q '^FAIL' $(FLAT_REPORT) || { echo "$@: limits missed"; exit 1; }

# The scan and test ports through the tiles' chains, flat, in func and in
# shift, setup at the slow corner and hold at the fast one, held to the
# project's margins (+0.25 ns setup, +0.05 ns hold beyond the uncertainty).
FLAT_SCAN_REPORT = $(REPORT_DIR)/flat_scan$(OWN_SUFFIX)$(GRADE_SUFFIX).txt
flat-scan: export FLAT_SETUP_FLOOR ?= 0.25
flat-scan: export FLAT_HOLD_FLOOR ?= 0.05
.PHONY: flat-scan

flat-scan: flat-inputs
	rm -f $(TIMING_DIR)/flat_scan_*.txt
	for mode in func shift; do for corner in slow fast; do \
		FLAT_MODE=$$mode CORNER=$$corner $(call run_pnr,scripts/flat_scan.tcl,flat_scan_$${mode}_$${corner}$(GRADE_SUFFIX)) || exit 1; \
	done; done
	{ echo "Grade: $(GRADE) MHz, clk $(GRADE_CLK_PERIOD) ns, scan shift 20 ns"; \
		cat $(foreach mode,func shift,$(foreach corner,slow fast,$(TIMING_DIR)/flat_scan_$(mode)_$(corner).txt)); } > $(FLAT_SCAN_REPORT)
	@cat $(FLAT_SCAN_REPORT)
	@! grep -q '^FAIL' $(FLAT_SCAN_REPORT) || { echo "$@: limits missed"; exit 1; }

loop-report: flat-inputs
	rm -f $(TIMING_DIR)/weight_loop_*.txt $(TIMING_DIR)/weight_loop_*.rpt $(LOOP_REPORT).txt $(LOOP_REPORT).rpt
	CORNER=slow $(call run_pnr,scripts/weight_loop.tcl,weight_loop_slow$(GRADE_SUFFIX))
	CORNER=fast $(call run_pnr,scripts/weight_loop.tcl,weight_loop_fast$(GRADE_SUFFIX))
	python3 scripts/loop_excerpt.py report $(TIMING_DIR) $(LOOP_REPORT) \
		--top-build $(TOP_BUILD) --top-signoff $(TOP_SIGNOFF) \
		--tile-build build/des_tile --tile-signoff $(TILE_SIGNOFF)
	@! grep -q '^FAIL' $(LOOP_REPORT).txt || { echo "$@: the weight loop fails"; exit 1; }
else
flat-inputs flat-timing flat-scan loop-report:
	$(MAKE) LEVEL=des_top $@
endif

# Copies of the weight loop summaries of both grades for runs/
.PHONY: loop-excerpt

loop-excerpt:
	for grade in $(GRADES); do for eco in "" $(addprefix _,$(ECO_NAMES)); do \
		python3 scripts/loop_excerpt.py excerpt $(REPORT_DIR)/weight_loop$${eco}_$$grade.txt runs/weight_loop$${eco}_$$grade.txt || exit 1; \
	done; done
	for variant in $(VARIANTS); do \
		python3 scripts/loop_excerpt.py excerpt $(REPORT_DIR)/weight_loop_$${variant}_160.txt runs/weight_loop_$${variant}_160.txt || exit 1; \
	done

# Cells by class and cause at each checkpoint, both levels, kept in runs/
# CELL_BUILD takes the layouts of another build folder, which are only read,
# and CELL_TAG names the breakdown (runs/area_breakdown_$(CELL_TAG).txt).
.PHONY: cell-counts cell-counts-level
CELL_STAGES = 2_floorplan 3_scan 4_pdn 5_place 6_stitch 7_cts 8_groute 9_route 10_final
CELL_BUILD ?= build
CELL_TAG ?= $(notdir $(abspath $(CELL_BUILD)))
CELL_WORK = $(REPORT_DIR)/cell_counts_$(CELL_TAG)
# CELL_TOP=des_top_wide takes the wide-outline derivative's top in place of
# the release's, into runs/cell_counts_wide.txt.
CELL_TOP ?= des_top
CELL_COUNTS_OUT = runs/cell_counts$(if $(filter-out des_top,$(CELL_TOP)),$(CELL_TOP:des_top%=%)).txt
CELL_COMMAND = make cell-counts CELL_BUILD=$(CELL_BUILD) CELL_TAG=$(CELL_TAG)$(if $(filter-out des_top,$(CELL_TOP)), CELL_TOP=$(CELL_TOP))

# A root net asks for one repeater every REPEATER_REACH um of its span from
# the driver to the farthest sink. On release 3.0's top, nets of at most
# eight sinks carry about one repair buffer each at any span up to 600 um,
# and more only beyond that.
export REPEATER_REACH ?= 600

cell-counts:
	rm -rf $(CELL_WORK)
	mkdir -p $(CELL_WORK)/des_tile $(CELL_WORK)/des_top
	$(MAKE) LEVEL=des_tile cell-counts-level
	$(MAKE) LEVEL=des_top cell-counts-level CELL_FOLDER=$(CELL_TOP)
	commit=$$(git rev-parse --short HEAD); \
	git diff --quiet HEAD -- scripts Makefile || commit="$$commit with uncommitted changes"; \
	keys="$$(cut -c1-12 $(CELL_BUILD)/des_tile/10_final.key) and $$(cut -c1-12 $(CELL_BUILD)/$(CELL_TOP)/10_final.key)"; \
	CELL_HEADER="Generated by '$(CELL_COMMAND)' (scripts/cell_counts.tcl, scripts/cell_tables.tcl) at commit $$commit \
	from the layouts in $(CELL_BUILD)/des_tile and $(CELL_BUILD)/$(CELL_TOP) (10_final keys $$keys)." \
	CELL_WORK=$(CELL_WORK) CELL_STAGES="$(CELL_STAGES)" CELL_COUNTS_OUT=$(CELL_COUNTS_OUT) \
	CELL_BREAKDOWN_OUT=runs/area_breakdown_$(CELL_TAG).txt tclsh scripts/cell_tables.tcl
	cat $(CELL_COUNTS_OUT)

# CELL_FOLDER is the build folder of the level's layouts.
cell-counts-level: CELL_FOLDER ?= $(LEVEL)
cell-counts-level: export CELL_LAYOUT = $(CELL_BUILD)/$(CELL_FOLDER)
cell-counts-level:
	$(call need_files,$(foreach stage,$(CELL_STAGES),$(CELL_BUILD)/$(CELL_FOLDER)/$(stage).odb))
	for stage in $(CELL_STAGES); do \
		STAGE=$$stage CELL_RECORD=$(CELL_WORK)/$(LEVEL)/$$stage.txt $(call run_pnr,scripts/cell_counts.tcl,cell_counts_$$stage); \
	done

# Utilization against the starting targets of both levels
# An ECO places its few cells on the released layout, whose start it keeps,
# so only its own level is measured, from the release's scan DEF to the
# ECO's final one.
UTILIZATION_TARGET_des_tile = 60
UTILIZATION_TARGET_des_top = 53
UTILIZATION_LEVELS = $(if $(ECO)$(VARIANT),$(LEVEL),des_tile des_top)
UTILIZATION_REPORT = $(REPORT_DIR)/utilization$(OWN_SUFFIX).txt
export UTILIZATION_TOLERANCE ?= 1

utilization:
	mkdir -p $(TIMING_DIR) $(REPORT_DIR)
	for level in $(UTILIZATION_LEVELS); do $(MAKE) LEVEL=$$level utilization-level || exit 1; done
	cat $(foreach level,$(UTILIZATION_LEVELS),$(TIMING_DIR)/utilization_$(level).txt) > $(UTILIZATION_REPORT)
	@cat $(UTILIZATION_REPORT)
	@! grep -q '^FAIL' $(UTILIZATION_REPORT) || { echo "$@: utilization off target"; exit 1; }

utilization-level: export UTILIZATION_TARGET = $(UTILIZATION_TARGET_$(LEVEL))
utilization-level: export UTILIZATION_FILE = $(TIMING_DIR)/utilization_$(LEVEL).txt
utilization-level: export START_DEF ?= build/$(LEVEL)$(VARIANT_SUFFIX)/3_scan.def
utilization-level:
	rm -f $(UTILIZATION_FILE)
	$(call run_pnr,scripts/utilization.tcl,utilization)

# Hand-off to chip integration
# Each level as built goes to build/handoff/LEVEL once the runs of both
# grades have judged it, and every view is then read back as the level above
# reads it. The layout, abstract, timing views, netlists and parasitics serve
# both grades. The constraints are written for each mode and grade
# (des_top_func_160.sdc) with that grade's periods, and the top carries the
# weight loop report of each grade. The GDS is the one that sign-off read,
# never streamed again here. The stage keys are held old (-o), so that no
# stage runs again, not even for another THREADS, which the keys hold, and a
# view older than the final database is written again by its own rule. GRADE
# plays no part here. An ECO of the top goes to build/handoff/des_top_NAME,
# under the top's file names, and reads the tile's own hand-off as the
# release's top does, and so does the wide-outline derivative
# (build/handoff/des_top_wide), at its one grade.
HANDOFF_DIR = build/handoff
HANDOFF_FOLDER = $(HANDOFF_DIR)/$(LEVEL)$(OWN_SUFFIX)
HANDOFF_INPUTS = 10_final.odb 10_final.def 10_final.v 10_final_power.v
# $(1) grade
handoff_grade = --grade $(1) $(LEVEL)$(OWN_SUFFIX)$(GRADE_CONFIG_$(1)) $(GRADE_PERIODS_$(1)) \
	$(if $(filter des_top,$(LEVEL)),--loop-report $(1) $(REPORT_DIR)/weight_loop$(OWN_SUFFIX)_$(1))
HANDOFF_LEVEL = --level $(LEVEL) --build $(B) --build-grade $(BUILD_GRADE) \
	$(foreach grade,$(LEVEL_GRADES),$(call handoff_grade,$(grade))) --scan-resets $(RESET_PORTS) --scan-limit $(SCAN_CHAIN_LIMIT) \
	$(foreach config,$(LEVEL_CONFIG) $(VARIANT_CONFIG),--config $(config))
.PHONY: handoff handoff-level handoff-check handoff-check-level scan-list

# Scan description
# The chains of the final netlist in shift order, traced as the scan shift
# check traces them. The read-back traces the hand-off's netlists again and
# compares.
SCAN_LIST = $(B)/10_final_scan_chains.txt
SCAN_LIST_NETLISTS = $(call LEVEL_NETLISTS,$(B)/10_final.v)

$(SCAN_LIST): $(SCAN_LIST_NETLISTS) scripts/chains.py
	python3 scripts/chains.py --top $(DESIGN_TOP) $(foreach file,$(SCAN_LIST_NETLISTS),--netlist $(file)) \
		$(foreach file,$(SCAN_LIBERTY),--liberty $(file)) --resets $(RESET_PORTS) --limit $(SCAN_CHAIN_LIMIT) \
		--chain-list $@ > $(LOGS)/scan_chains.log || { cat $(LOGS)/scan_chains.log; exit 1; }

scan-list: $(SCAN_LIST)

handoff:
	$(MAKE) LEVEL=des_tile handoff-level
	$(MAKE) LEVEL=des_top handoff-level
	for eco in $(ECO_NAMES); do $(MAKE) LEVEL=des_top ECO=$$eco handoff-level || exit 1; done
	for variant in $(VARIANTS); do $(MAKE) LEVEL=des_top VARIANT=$$variant handoff-level || exit 1; done
	$(MAKE) handoff-check

handoff-level:
	$(call need_files,$(addprefix $(B)/,$(HANDOFF_INPUTS)))
	$(MAKE) $(addprefix -o ,$(wildcard $(B)/*.key)) views spare-list scan-list
	python3 scripts/handoff.py collect $(HANDOFF_LEVEL) --dir $(HANDOFF_FOLDER) --logs $(LOGS)/handoff

# Every level and ECO is read back, also when an earlier one fails.
handoff-check:
	$(MAKE) LEVEL=des_tile handoff-check-level; tile=$$?; \
		$(MAKE) LEVEL=des_top handoff-check-level; top=$$?; \
		ecos=0; for eco in $(ECO_NAMES); do $(MAKE) LEVEL=des_top ECO=$$eco handoff-check-level || ecos=1; done; \
		for variant in $(VARIANTS); do $(MAKE) LEVEL=des_top VARIANT=$$variant handoff-check-level || ecos=1; done; \
		test $$tile -eq 0 -a $$top -eq 0 -a $$ecos -eq 0

# The top reads the tile's views from the tile's own hand-off.
handoff-check-level: TILE_LEF = $(CURDIR)/$(HANDOFF_DIR)/des_tile/des_tile.lef
handoff-check-level: TILE_LIB_SLOW = $(CURDIR)/$(HANDOFF_DIR)/des_tile/des_tile_slow.lib
handoff-check-level: TILE_LIB_TYP = $(CURDIR)/$(HANDOFF_DIR)/des_tile/des_tile_typ.lib
handoff-check-level: TILE_LIB_FAST = $(CURDIR)/$(HANDOFF_DIR)/des_tile/des_tile_fast.lib
handoff-check-level:
	python3 scripts/handoff.py check $(HANDOFF_LEVEL) --dir $(or $(HANDOFF_CHECK_DIR),$(HANDOFF_FOLDER)) \
		--logs $(LOGS)/handoff --jobs $(THREADS) --macros $(HANDOFF_DIR)

# Strict antenna reading of the top
# The kit's antenna deck takes any diffusion on a net as protection, even one
# that only a higher metal joins, so it passes most nets across a tile or
# SRAM edge. antenna-check runs a stricter copy, derived at run time, on the
# top's GDS with the tiles and SRAMs merged. antenna-check-bad runs it on a
# probe layout, one tile whose input is reached by a long Metal3 wire that
# joins its driver only on Metal4, and passes only when the check reports
# markers over the rule there.
.PHONY: antenna-check antenna-check-bad

KIT_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= $(THREADS)
ANTENNA_TIMEOUT ?= 3600
ANTENNA_ALLOWANCE ?= 220
PROBE_DIR = build/antenna_probe
PROBE_PIN ?= bcast_abs_enable
PROBE_LENGTH ?= 1000

# $(1) top cell, $(2) macros, $(3) GDS, $(4) the DEF it was streamed from,
# $(5) work folder, $(6) report
antenna_check = python3 scripts/antenna_strict.py --top $(1) $(foreach macro,$(2),--macro $(macro)) \
	--gds $(3) --def $(4) --kit-deck $(KIT_ANTENNA_DECK) --work $(5) --report $(6) \
	--threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) --allowance $(ANTENNA_ALLOWANCE)

# Neither target depends on a GDS, so that neither can start a flow stage.
# The script fails when the GDS is missing or older than its DEF.
ifeq ($(LEVEL),des_top)
antenna-check:
	$(call antenna_check,$(DESIGN_TOP),$(MACRO_NAMES),$(B)/$(LEVEL).gds,$(B)/10_final.def,build/antenna_strict$(OWN_SUFFIX),$(REPORT_DIR)/antenna_strict$(OWN_SUFFIX).txt)

antenna-check-bad:
	mkdir -p $(PROBE_DIR)
	python3 scripts/antenna_probe.py --tile-lef $(TILE_LEF) --cell-lef $(SC_LEF) --pin $(PROBE_PIN) --length $(PROBE_LENGTH) \
		--out $(PROBE_DIR)/antenna_probe.def
	klayout -zz -r flow/gds.py -rd def_file=$(PROBE_DIR)/antenna_probe.def -rd gds_file=$(PROBE_DIR)/antenna_probe.gds \
		-rd top=antenna_probe -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(TILE_LEF)" \
		-rd cell_gds="$(CELL_GDS) $(filter %/des_tile.gds,$(MACRO_GDS))" > $(PROBE_DIR)/gds.log 2>&1 \
		|| { tail -20 $(PROBE_DIR)/gds.log; exit 1; }
	$(call antenna_check,antenna_probe,des_tile,$(PROBE_DIR)/antenna_probe.gds,$(PROBE_DIR)/antenna_probe.def,$(PROBE_DIR)/check,$(PROBE_DIR)/antenna_strict.txt); \
		code=$$?; test $$code -eq 1 || { echo "$@: expected markers over the rule, the check ended with $$code"; exit 1; }
	@echo "$@: PASS, the check fails on the probe"
else
antenna-check antenna-check-bad:
	$(MAKE) LEVEL=des_top $@
endif
