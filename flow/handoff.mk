# Hand-off views of the final layout
# Each corner's SPEF and timing model come from a run of their own with that corner alone loaded. The model reads
# the functional constraints without set_driving_cell, which would add the port driver's delay to every arc.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_VIEWS := ctd.lef ctd.gds ctd.v ctd_func.sdc ctd_shift.sdc cell_list.py \
	$(foreach corner,$(HANDOFF_CORNERS),ctd_$(corner).lib ctd_$(corner).spef)
MODEL_SDC := $(HANDOFF_WORK)/func_model.sdc
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
OPENROAD ?= openroad
corner_setting.ss_100C_1v60 := slow max
corner_setting.ff_n40C_1v95 := fast min
corner_env = CORNERS=$(word 1,$(corner_setting.$(1))) MODEL_SDC=$(MODEL_SDC) \
	RC_RULES=$(RC_RULES).$(word 2,$(corner_setting.$(1))).calibre
handoff_run = @mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK); echo "hand-off $(1): log in $(HANDOFF_WORK)/$(1).log"; \
	HANDOFF_VIEW=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(2) $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/$(1).log)

# Source of the views, so that they are made again when FLOW_DIR names another layout
HANDOFF_SOURCE := $(STAMP_DIR)/$(HANDOFF_DIR)/flow_dir.txt
$(HANDOFF_SOURCE): FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(FLOW_DIR))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MODEL_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

$(HANDOFF_DIR)/ctd.lef: $(call stamp,flow/handoff.tcl rtl/ctd.sv $(FLOW_DIR)/6_final.odb) \
		$(FLOW_SETTINGS) $(HANDOFF_SOURCE)
	$(call handoff_run,abstract,TOP_RTL=rtl/ctd.sv)

# Extract each corner from the final DEF with the open extractor
# The layout tool's own extraction writes no coupling capacitance, and put the mean clk_core insertion 49 ps
# under the sign-off figure. This one matches the sign-off extraction.
EXTRACT_THREADS ?= 4
$(HANDOFF_DIR)/ctd_%.spef: $(call stamp,flow/extract.tcl $(FLOW_DIR)/6_final.odb $(SRAM_ANTENNA_LEF)) $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "extraction $*: log in $(HANDOFF_WORK)/extract_$*.log"
	EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF)" EXTRACT_DEF=$(FLOW_DIR)/final.def EXTRACT_CORNER=$* \
		EXTRACT_SPEF=$@ RC_RULES=$(RC_RULES).$(word 2,$(corner_setting.$*)).calibre \
		taskset -c $(LAYOUT_CPUS) $(OPENROAD) -exit -no_init -no_splash -threads $(EXTRACT_THREADS) flow/extract.tcl \
		> $(HANDOFF_WORK)/extract_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract_$*.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/ctd_%.lib: $(call stamp,flow/handoff.tcl $(MODEL_SDC) $(FLOW_DIR)/6_final.odb) $(HANDOFF_DIR)/ctd_%.spef \
		$(FLOW_SETTINGS) $(HANDOFF_SOURCE)
	$(call handoff_run,$*,$(call corner_env,$*) HANDOFF_SPEF=$(HANDOFF_DIR)/ctd_$*.spef)

$(HANDOFF_DIR)/ctd_func.sdc $(HANDOFF_DIR)/ctd_shift.sdc: $(HANDOFF_DIR)/ctd_%.sdc: \
		$(call stamp,flow/handoff.tcl constraints/%.sdc $(FLOW_DIR)/6_final.odb) \
		$(HANDOFF_DIR)/ctd_ss_100C_1v60.spef $(FLOW_SETTINGS) $(HANDOFF_SOURCE)
	$(call handoff_run,$*,HANDOFF_SPEF=$(HANDOFF_DIR)/ctd_ss_100C_1v60.spef)

$(HANDOFF_DIR)/ctd.gds: $(FLOW_DIR)/ctd.gds $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ctd.v: $(FLOW_DIR)/6_final.odb $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@

$(HANDOFF_DIR)/cell_list.py: scripts/cell_list.py
	@mkdir -p $(@D)
	cp $< $@

# Lists from the handed-off script, which must equal the flow's own
$(HANDOFF_DIR)/cells/dont_use.txt: $(HANDOFF_DIR)/cell_list.py $(CELL_LISTS)
	rm -rf $(@D)
	$(PYTHON_EXE) $< write --out $(@D)
	diff -r $(CELLS_DIR) $(@D)

# Views checked against each other before the manifest is written
$(HANDOFF_WORK)/check.ok: scripts/check_handoff.py $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(FLOW_DIR)/6_final.odb
	@rm -f $@
	$(PYTHON_EXE) scripts/check_handoff.py --rtl rtl/ctd.sv --def $(FLOW_DIR)/final.def --lef $(HANDOFF_DIR)/ctd.lef \
		$(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_DIR)/ctd_$(corner).lib)
	@touch $@

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_WORK)/check.ok $(HANDOFF_WORK)/cells.ok
	cd $(HANDOFF_DIR) && md5sum $(HANDOFF_VIEWS) cells/* > MANIFEST.txt.new && mv MANIFEST.txt.new MANIFEST.txt
	@echo "hand-off: $$(wc -l < $@) files in $(HANDOFF_DIR), listed in $@"

handoff: $(HANDOFF_DIR)/MANIFEST.txt

.PHONY: handoff

# Withdrawn cells in the handed-off netlist and GDS, counted by the handed-off script
$(HANDOFF_WORK)/cells.ok: $(HANDOFF_DIR)/cells/dont_use.txt $(HANDOFF_DIR)/ctd.v $(HANDOFF_DIR)/ctd.gds
	@rm -f $@
	$(PYTHON_EXE) $(HANDOFF_DIR)/cell_list.py check --dont-use $< $(HANDOFF_DIR)/ctd.v $(HANDOFF_DIR)/ctd.gds
	@touch $@

# Committed views, equal to the hand-off's own
VIEWS := ctd.lef ctd_ss_100C_1v60.lib ctd_ff_n40C_1v95.lib ctd_func.sdc ctd_shift.sdc
views/%: $(HANDOFF_DIR)/% $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(@D)
	cp $< $@
	@head -1 $@ | grep -q "make views"

views: $(addprefix views/,$(VIEWS))

.PHONY: views

# Read-in test: the block's LEF and Liberty in a test top, as the chip reads them
READIN_DIR ?= build/readin
READIN_LEF ?= $(HANDOFF_DIR)/ctd.lef
READIN_RAILS ?= flow/readin/rails.tcl
READIN_TOLERANCE ?= 0.02
corner_lib.ss_100C_1v60 := $(SLOW_LIB)
corner_lib.ff_n40C_1v95 := $(FAST_LIB)
readin_env = READIN_CORNER=$(1) READIN_WORK=$(2) HANDOFF_DIR=$(HANDOFF_DIR) CORNER_LIB=$(corner_lib.$(1)) \
	RC_RULES=$(RC_RULES).$(word 2,$(corner_setting.$(1))).calibre

$(READIN_DIR)/ctd_readin.v: scripts/readin_check.py scripts/check_handoff.py rtl/ctd.sv
	$(PYTHON_EXE) scripts/readin_check.py write --out $(READIN_DIR)

# Port figures of the flat block and of its model, one corner a run
$(READIN_DIR)/figures_%.tsv: flow/readin/figures.tcl flow/readin/ports.sdc $(READIN_DIR)/ctd_readin.v \
		$(HANDOFF_DIR)/MANIFEST.txt
	@echo "readin figures $*: log in $(READIN_DIR)/figures_$*.log"
	@FIGURE_VIEW=$(word 1,$(subst _, ,$*)) READIN_LEF=$(HANDOFF_DIR)/ctd.lef \
		$(call readin_env,$(patsubst flat_%,%,$(patsubst model_%,%,$*)),$(READIN_DIR)) \
		$(call layout,flow/readin/figures.tcl,$(READIN_DIR)/figures_$*.log)

# Lay out and time the test top, then judge the run
# A failed layout run is judged too, so that the check names what went wrong.
readin_run = mkdir -p $(2); echo "readin $(1): log in $(2)/readin_$(1).log"; \
	( READIN_LEF=$(3) READIN_RAILS=$(4) $(call readin_env,$(1),$(2)) \
		$(call layout,flow/readin/readin.tcl,$(2)/readin_$(1).log) ) > /dev/null; \
	$(PYTHON_EXE) scripts/readin_check.py check --work $(2) --corner $(1) --tolerance $(READIN_TOLERANCE) \
		--lib $(HANDOFF_DIR)/ctd_$(1).lib

readin-%: $(READIN_DIR)/figures_flat_%.tsv $(READIN_DIR)/figures_model_%.tsv flow/readin/readin.tcl flow/readin/top.sdc
	@$(call readin_run,$*,$(READIN_DIR),$(READIN_LEF),$(READIN_RAILS))

readin: readin-ss_100C_1v60 readin-ff_n40C_1v95

.PRECIOUS: $(READIN_DIR)/figures_%.tsv

# Bad inputs that the read-in test must fail on: a renamed pin, and rails off the block's pitch
readin_fault = @mkdir -p $(READIN_DIR)/$(1); \
	cp $(READIN_DIR)/ctd_readin.v $(READIN_DIR)/samples.tsv $(READIN_DIR)/figures_*_ss_100C_1v60.tsv $(READIN_DIR)/$(1); \
	( $(call readin_run,ss_100C_1v60,$(READIN_DIR)/$(1),$(2),$(3)) ) > $(READIN_DIR)/$(1)/check.log 2>&1; \
	status=$$?; grep -h "^FAIL" $(READIN_DIR)/$(1)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL ss_100C_1v60 $(4)" $(READIN_DIR)/$(1)/check.log; then \
		echo "readin-faults: $(1) was not caught by '$(4)'"; exit 1; fi; \
	echo "readin-faults: $(1) caught"

readin-faults: $(READIN_DIR)/figures_flat_ss_100C_1v60.tsv $(READIN_DIR)/figures_model_ss_100C_1v60.tsv \
		tests/cases/readin_pin_renamed.sed tests/cases/readin_rail_pitch.tcl
	@mkdir -p $(READIN_DIR)/pin_renamed
	sed -f tests/cases/readin_pin_renamed.sed $(HANDOFF_DIR)/ctd.lef > $(READIN_DIR)/pin_renamed/ctd.lef
	@! cmp -s $(HANDOFF_DIR)/ctd.lef $(READIN_DIR)/pin_renamed/ctd.lef
	$(call readin_fault,pin_renamed,$(READIN_DIR)/pin_renamed/ctd.lef,$(READIN_RAILS),block ports)
	$(call readin_fault,rail_pitch,$(READIN_LEF),tests/cases/readin_rail_pitch.tcl,VPWR rails)

.PHONY: readin readin-faults

# Abstract against release 1.0: outline, every pin's layer and rectangle, and the met5 rails
COMPARE_LEF ?= views/ctd.lef
LEF_FAULT_DIR ?= build/compare_lef

compare-lef:
	$(PYTHON_EXE) scripts/compare_lef.py $(COMPARE_LEF)

# Built abstract against release 1.1's committed one
compare-lef-release11: $(HANDOFF_DIR)/ctd.lef
	@mkdir -p $(LEF_FAULT_DIR)
	git show f8b601b:views/ctd.lef > $(LEF_FAULT_DIR)/release_1_1.lef
	$(PYTHON_EXE) scripts/compare_lef.py $(HANDOFF_DIR)/ctd.lef --reference $(LEF_FAULT_DIR)/release_1_1.lef \
		--name "release 1.1"

# Bad input that the comparison must fail on: det_ready moved by one met2 pitch, and nothing else
compare-lef-fault: tests/cases/lef_pin_moved.sed scripts/compare_lef.py
	@mkdir -p $(LEF_FAULT_DIR)
	sed -f $< $(COMPARE_LEF) > $(LEF_FAULT_DIR)/pin_moved.lef
	@! cmp -s $(COMPARE_LEF) $(LEF_FAULT_DIR)/pin_moved.lef
	@$(PYTHON_EXE) scripts/compare_lef.py $(LEF_FAULT_DIR)/pin_moved.lef > $(LEF_FAULT_DIR)/pin_moved.log 2>&1; \
	status=$$?; grep -h "^DIFF\|FAIL" $(LEF_FAULT_DIR)/pin_moved.log; \
	if [ $$status -eq 0 ] || grep "^DIFF" $(LEF_FAULT_DIR)/pin_moved.log | grep -qv "^DIFF pin det_ready: " || \
		! grep -q "^DIFF pin det_ready: only here: met2 RECT 2388.94 2164.63 2389.08 2165.12$$" $(LEF_FAULT_DIR)/pin_moved.log; then \
		echo "compare-lef-fault: the moved pin was not caught as such"; exit 1; fi; \
	echo "compare-lef-fault: the moved pin was caught"

.PHONY: compare-lef compare-lef-release11 compare-lef-fault
