# Pongola-DES build

LEVEL ?= des_tile
THREADS ?= 4
export LEVEL THREADS

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan scan pdn place image equiv early check-constraints check-layout ci clean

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

# Cells the platform bars, and in synthesis every flip-flop but the one whose
# pins map onto the scan cell. Synthesis leaves sg13g2_slgcp_1 free because
# clock_gate instantiates it.
export PLATFORM_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
	sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
export SCAN_CELL = sg13g2_sdfrbpq_1

# Level
DESIGN_FILE = designs/$(LEVEL).json
LEVEL_CONFIG = flow/$(LEVEL)/config.mk
include $(LEVEL_CONFIG)

export DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["top"])')
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
export SDC_FILE = constraints/$(LEVEL).sdc
export SIGNOFF_MODE ?= func
export MACRO_LEFS ?=
export MACRO_LIBS_SLOW ?=
export SYNTH_PARAMETERS ?=

include tools/tools.mk

# Build folders
B = build/$(LEVEL)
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
KEY_TEXT = $(LEVEL) $(THREADS) $(SIGNOFF_MODE) $(SYNTH_DONT_USE) $(PLATFORM_DONT_USE) $(SCAN_CELL)

# Synthesis
$(B)/1_synth.key: $(RTL_FILES) $(DESIGN_FILE) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(LEVEL_CONFIG) FORCE
	$(write_key)

$(NETLIST): $(B)/1_synth.key
	rm -rf $(STAGES_DIR)
	$(run_synth)

synth: $(NETLIST)

# Floorplan
$(B)/2_floorplan.key: $(B)/1_synth.key $(call stage_script,floorplan) flow/open.tcl $(SDC_FILE) $(LEVEL_CONFIG) FORCE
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
$(B)/5_place.key: $(B)/4_pdn.key $(call stage_script,place) flow/open.tcl $(SDC_FILE) FORCE
	$(write_key)

$(B)/5_place.odb: export INPUT_DB = $(B)/4_pdn.odb
$(B)/5_place.odb: export OUTPUT_NAME = $(B)/5_place
$(B)/5_place.odb: $(B)/5_place.key | $(B)/4_pdn.odb
	$(call run_pnr,$(call stage_script,place),5_place)

place: $(B)/5_place.odb

# Picture
IMAGE = doc/images/$(LEVEL)_place.png

$(IMAGE): $(B)/5_place.odb flow/image.tcl
	mkdir -p $(@D)
	DEF_FILE=$(B)/5_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1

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
	signoff run signoff/$(LEVEL).toml --early $(B)/5_place.def --out build/signoff/$(LEVEL).early

# Floorplan and scan targets
check-layout: $(B)/5_place.odb
	python3 scripts/check_layout.py --def $(B)/5_place.def --config $(LEVEL_CONFIG) --level $(LEVEL)

ci: check-constraints equiv early check-layout

clean:
	rm -rf $(B)
