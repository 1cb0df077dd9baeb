# Tool commands of the ctd flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7
LANES ?= 3

RTL_FILES ?= rtl/*.sv

# Lane count of the last synthesis, so that a change of LANES alone builds again
SYNTH_LANES := $(STAMP_DIR)/$(SYNTH_DIR)/lanes.txt
$(SYNTH_LANES): FORCE
	@mkdir -p $(@D)
	@echo "$(LANES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(SYNTH_NETLIST): $(call stamp,tools/synth.tcl constraints/func.sdc $(wildcard $(RTL_FILES))) \
		$(call stamp,$(CELLS_DIR)/dont_use_synthesis.txt $(SRAM_LIB)) $(SYNTH_LANES)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" LANES=$(LANES) SYNTH_THREADS=$(SYNTH_THREADS) \
		SDC_FILE=constraints/func.sdc \
		$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Synthesis with every module kept, and the table of cells and area by unit
BREAKDOWN_DIR ?= build/breakdown
$(BREAKDOWN_DIR)/cells_by_module.rpt: $(call stamp,tools/breakdown.tcl constraints/func.sdc $(wildcard $(RTL_FILES))) \
		$(call stamp,$(CELLS_DIR)/dont_use_synthesis.txt $(SRAM_LIB))
	@mkdir -p $(BREAKDOWN_DIR)
	@echo "breakdown: LANES=$(LANES), log in $(BREAKDOWN_DIR)/breakdown.log"
	BREAKDOWN_DIR=$(BREAKDOWN_DIR) RTL_FILES="$(RTL_FILES)" LANES=$(LANES) SYNTH_THREADS=$(SYNTH_THREADS) \
		SDC_FILE=constraints/func.sdc \
		$(GATESYN) tools/breakdown.tcl > $(BREAKDOWN_DIR)/breakdown.log 2>&1 || { tail -40 $(BREAKDOWN_DIR)/breakdown.log; exit 1; }
	@grep -h "FLOW-040" $(BREAKDOWN_DIR)/breakdown.log

breakdown: $(BREAKDOWN_DIR)/cells_by_module.rpt tools/area_by_unit.py
	$(PYTHON_EXE) tools/area_by_unit.py --report $< --netlist $(BREAKDOWN_DIR)/ctd_hier.v --lib $(SLOW_LIB) \
		--out $(BREAKDOWN_DIR)/area_by_unit.rst

.PHONY: breakdown

# Layout: one stage script, its log, and a thread count on as many pinned cores
layout = THREADS=$(LAYOUT_THREADS) taskset -c $(LAYOUT_CPUS) $(LAYPNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) \
	$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# Simulation and equivalence
simulate = $(POPPY) sim $(1)
equivalence = $(EQCHECK) --config $(1)

# Equivalence of a layout netlist to the RTL, with scan held off
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 600

# Spare cells of the release 1.5 ECO under the names of the instances they stand for, on the ECO layout only
EQUIV_INSTANCE_MAP ?= $(if $(filter $(ECO_DIR)/flow,$(FLOW_DIR)),eco16/equivalence_map.tsv)

equivalence_check = $(PYTHON_EXE) tools/equivalence.py --netlist $(1) --work $(2) \
	--rtl "$(RTL_FILES)" --top ctd --parameter LANES=$(LANES) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	--stages $(SYNTH_DIR)/stages --clock clk_core --clock clk_smp --clock clk_apb \
	--constant scan_en=0 --remove-port scan_out --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	$(if $(EQUIV_INSTANCE_MAP),--instance-map $(EQUIV_INSTANCE_MAP)) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) $(3)

equivalence: $(FLOW_DIR)/3_place.odb $(SRAM_LIB)
	$(call equivalence_check,$(FLOW_DIR)/3_place.v,$(EQUIV_DIR)/place)

# The clock tree stage copies clock gates, which the check joins back before it compares
equivalence-final: $(FLOW_DIR)/6_final.odb $(SRAM_LIB)
	$(call equivalence_check,$(FLOW_DIR)/6_final.v,$(EQUIV_DIR)/final,--merge-gate-copies)

# Scan shift of a layout netlist with the kit's cell models
# Flops and latches take one unit of delay and every other cell none. With no delay at all, a flop behind a
# clock gate or a tree buffer takes its edge after its neighbour has already changed.
SCAN_DIR ?= build/scan
SCAN_TIMEOUT ?= 1200
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(SRAM_KIT)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
scan_shift = @mkdir -p $(SCAN_DIR); echo "scan shift: $(1), log in $(2)"; \
	timeout $(SCAN_TIMEOUT) $(POPPY) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(1) tb/ctd_scan_shift_tb.sv \
		--top ctd_scan_shift_tb +chains=$(FLOW_DIR)/scan_chains.tsv > $(2) 2>&1; \
	status=$$?; grep -h "^scan shift: chain\|^scan shift: [0-9]* passed\|FATAL" $(2); \
	if [ $$status -ne 0 ] || ! grep -q "^scan shift: [1-9][0-9]* passed, 0 failed" $(2); then \
		echo "scan shift: FAIL, exit $$status"; exit 1; fi

scan-shift: $(FLOW_DIR)/3_place.odb
	$(call scan_shift,$(FLOW_DIR)/3_place.v,$(SCAN_DIR)/place.log)

scan-shift-final: $(FLOW_DIR)/6_final.odb
	$(call scan_shift,$(FLOW_DIR)/6_final.v,$(SCAN_DIR)/final.log)

.PHONY: equivalence equivalence-final scan-shift scan-shift-final

# Four-state smoke run of the bench
xcheck: bench-sources
	FOUR_STATE_SIM="$(POPPY) sim --threads 4" scripts/xcheck.sh

.PHONY: xcheck

# Simulator of the transaction comparison, one thread a run
TRANSACTION_SIM = $(POPPY) sim --threads 1

# Equivalence of one unit's RTL to its RTL at a reference commit
UNIT_LANES ?= 3
UNIT_EQUIV_MODE ?= replace
UNIT_RTL ?= rtl
unit-equivalence: $(SRAM_LIB)
	@test -n "$(UNIT)" || { echo "unit-equivalence: name the module, as in UNIT=ctd_canceller"; exit 1; }
	$(PYTHON_EXE) tools/unit_equivalence.py --unit $(UNIT) --base $(BASE) --rtl $(UNIT_RTL) --lanes $(UNIT_LANES) \
		--lib $(SLOW_LIB) --lib $(SRAM_LIB) --work $(EQUIV_DIR)/$(UNIT) --mode $(UNIT_EQUIV_MODE) \
		--threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --gatesyn $(GATESYN) --eqcheck $(EQCHECK)

.PHONY: unit-equivalence

# Buffer writer beside the release writer (a59f8f2), with a behavioural clock gate in the testbench
WRITER_COMPARE_DIR ?= build/writer_compare
WRITER_REFERENCE ?= a59f8f2
WRITER_SEED ?= 1

writer-compare:
	@mkdir -p $(WRITER_COMPARE_DIR)
	git show $(WRITER_REFERENCE):rtl/ctd_buffer_writer.sv \
		| sed 's/^module ctd_buffer_writer /module ctd_buffer_writer_ref /' > $(WRITER_COMPARE_DIR)/ctd_buffer_writer_ref.sv
	$(POPPY) sim $(WRITER_COMPARE_DIR)/ctd_buffer_writer_ref.sv rtl/ctd_buffer_writer.sv rtl/ctd_clock_gate.sv \
		tests/unit/ctd_buffer_writer_compare_tb.sv --top ctd_buffer_writer_compare_tb --seed $(WRITER_SEED)

.PHONY: writer-compare

# Source lists of the simulator for the bench run with the counters test and the SRAM bank's scan testbench, with the
# kit's cell models behind the clock gates
counter_bench_files = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(BENCH_SRC)/tb/ctd_tb_pkg.sv $(BENCH_SRC)/tb/sram_model.sv $(wildcard $(1)/*.sv) $(BENCH_SRC)/tb/ctd_tb.sv
gate_scan_files = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	tb/sram_model.sv rtl/ctd_clock_gate.sv rtl/ctd_sram_bank.sv $(1) tests/unit/ctd_sram_bank_scan_tb.sv
