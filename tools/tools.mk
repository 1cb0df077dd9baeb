# Tool commands of the ctd flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
LANES ?= 3

RTL_FILES ?= rtl/*.sv

# Synthesis
$(SYNTH_NETLIST): $(call stamp,tools/synth.tcl constraints/func.sdc $(wildcard $(RTL_FILES))) \
		$(call stamp,$(CELLS_DIR)/dont_use_synthesis.txt $(SRAM_LIB))
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" LANES=$(LANES) SYNTH_THREADS=$(SYNTH_THREADS) \
		SDC_FILE=constraints/func.sdc \
		$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Layout: one stage script, its log and a thread count
layout = THREADS=$(LAYOUT_THREADS) $(LAYPNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }

# Simulation and equivalence
simulate = $(POPPY) sim $(1)
equivalence = $(EQCHECK) --config $(1)
