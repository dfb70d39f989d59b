# Tool commands for each step of the flow

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

define run_synth
$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
endef

# Layout stages
# The router takes OpenROAD's command line and Tcl, so the stage scripts
# stay in flow/ and only this call names it.
PNR_TOOL = laypnr

define run_pnr
$(PNR_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

# Simulation
SIM_TOOL = poppy

define run_sim
$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(or $(SEED),1)
endef

# Equivalence of the last netlist with the RTL
EQUIV_TOOL = eqcheck
EQUIV_SCRIPT = tools/equiv.sh

define run_equiv
EQUIV_TOOL=$(EQUIV_TOOL) SYNTH_TOOL=$(SYNTH_TOOL) $(EQUIV_SCRIPT) $(1) $(2) > $(LOGS)/$(3).log 2>&1 || { tail -30 $(LOGS)/$(3).log; exit 1; }
endef

# Options of the project's own four-state checks. Netlists run without the
# cells' specify blocks, whose delays are all zero in the kit's models.
SIM_CHECK_OPTIONS = --threads $(THREADS) --build-threads $(THREADS)
SIM_NETLIST_OPTIONS = -nospecify
