# Hand-off views of the final layout
# Each corner's SPEF and timing model come from a run of their own with that corner alone loaded. The model reads
# the functional constraints without set_driving_cell, which would add the port driver's delay to every arc.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_VIEWS := ctd.lef ctd.gds ctd.v ctd_func.sdc ctd_shift.sdc cell_list.py \
	$(foreach corner,$(HANDOFF_CORNERS),ctd_$(corner).lib ctd_$(corner).spef)
MODEL_SDC := $(HANDOFF_WORK)/func_model.sdc
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
corner_setting.ss_100C_1v60 := slow max
corner_setting.ff_n40C_1v95 := fast min
corner_env = CORNERS=$(word 1,$(corner_setting.$(1))) MODEL_SDC=$(MODEL_SDC) \
	RC_RULES=$(RC_RULES).$(word 2,$(corner_setting.$(1))).calibre
handoff_run = @mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK); echo "hand-off $(1): log in $(HANDOFF_WORK)/$(1).log"; \
	HANDOFF_VIEW=$(1) HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/$(1).log)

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

$(HANDOFF_DIR)/ctd_%.lib $(HANDOFF_DIR)/ctd_%.spef: \
		$(call stamp,flow/handoff.tcl $(MODEL_SDC) $(FLOW_DIR)/6_final.odb) $(FLOW_SETTINGS) $(HANDOFF_SOURCE)
	$(call handoff_run,$*,$(call corner_env,$*))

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

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_WORK)/check.ok $(HANDOFF_DIR)/cells/dont_use.txt
	cd $(HANDOFF_DIR) && md5sum $(HANDOFF_VIEWS) cells/* > MANIFEST.txt.new && mv MANIFEST.txt.new MANIFEST.txt
	@echo "hand-off: $$(wc -l < $@) files in $(HANDOFF_DIR), listed in $@"

handoff: $(HANDOFF_DIR)/MANIFEST.txt

.PHONY: handoff
