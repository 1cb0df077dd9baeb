# ctd

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/handoff.mk
include flow/picture.mk
include tools/tools.mk

synth: $(SYNTH_NETLIST)

.PHONY: synth

# Checks that CI runs on every landing
ci:
	scripts/ci.sh

.PHONY: ci

# Unit transactions of the RTL against those of a reference commit, over every bench run
BASE ?= f354b60
COMPARE_LANES ?= 3
COMPARE_DIR ?= build/transactions
COMPARE_RTL ?= rtl

compare-transactions:
	TRANSACTION_SIM="$(TRANSACTION_SIM)" $(PYTHON_EXE) scripts/compare_transactions.py \
		--base $(BASE) --lanes $(COMPARE_LANES) --rtl $(COMPARE_RTL) --out $(COMPARE_DIR)

.PHONY: compare-transactions

# Peak picker against the release picker, transaction by transaction, on random lags with many equal scores
PICKER_RELEASE ?= a59f8f2
PICKER_SEEDS ?= 1 2 3 4 5
PICKER_DIR := build/picker_compare

picker-compare:
	@mkdir -p $(PICKER_DIR)
	git show $(PICKER_RELEASE):rtl/ctd_peak_picker.sv | \
		sed 's/^module ctd_peak_picker /module ctd_peak_picker_release /' > $(PICKER_DIR)/ctd_peak_picker_release.sv
	@for seed in $(PICKER_SEEDS); do \
		echo "picker-compare: seed $$seed, log in $(PICKER_DIR)/seed$$seed.log"; \
		(cd $(PICKER_DIR) && $(call simulate,--threads 2 $(CURDIR)/tests/picker/picker_compare_tb.sv \
			ctd_peak_picker_release.sv $(CURDIR)/rtl/ctd_peak_picker.sv $(CURDIR)/rtl/ctd_word_queue.sv \
			--top picker_compare_tb --seed $$seed +seed=$$seed)) > $(PICKER_DIR)/seed$$seed.log 2>&1 || \
			{ tail -20 $(PICKER_DIR)/seed$$seed.log; exit 1; }; \
		grep -h "picker_compare: [0-9]\|list cases" $(PICKER_DIR)/seed$$seed.log; \
	done

.PHONY: picker-compare

# Build everything, run the project's own checks, then the sign-off command
signoff:
	MAKE="$(MAKE)" FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) scripts/signoff_all.sh

.PHONY: signoff

# Read-back spacing, window sum and window peak assertions, bound into ctd over every bench run
ASSERT_RTL ?= rtl
ASSERT_DIR ?= build/assertions

assertions:
	TRANSACTION_SIM="$(TRANSACTION_SIM)" $(PYTHON_EXE) scripts/compare_transactions.py --check-only \
		--bind tests/assertions/ctd_spacing_assertions.sv --summary '^assertions:' \
		--rtl $(ASSERT_RTL) --lanes $(COMPARE_LANES) --out $(ASSERT_DIR)

.PHONY: assertions

# Each assertion seen to fire on a wrong copy of the RTL. No bench run completes a block during a search, so the
# held window segment is tried on the workload at a 30 ns core clock, where two blocks complete during searches.
FAULT_DIR ?= build/assertion_faults
FAULTS := write_late:readback_spacing done_early:readback_engine_read sum_slow:window_energy_settled \
	refresh_short:threshold_settled update_late:window_peak_landed segment_follows:window_segment_held

assertion-faults:
	$(PYTHON_EXE) tests/assertions/make_faults.py --out $(FAULT_DIR)
	@for fault in $(FAULTS); do \
		name=$${fault%%:*}; check=$${fault##*:}; \
		echo "assertion-faults: $$name, expecting $$check"; \
		$(MAKE) --no-print-directory assertions ASSERT_RTL=$(FAULT_DIR)/$$name ASSERT_DIR=$(FAULT_DIR)/$$name.out \
			> $(FAULT_DIR)/$$name.log 2>&1; \
		grep -h "^[0-9]* passed, [0-9]* failed" $(FAULT_DIR)/$$name.log; \
		if [ $$name = segment_follows ]; then \
			$(TRANSACTION_SIM) -f $(FAULT_DIR)/$$name.out/current/files.f --top ctd_tb --top ctd_lanes \
				+test=workload +period_ns=30 > $(FAULT_DIR)/$$name.slow.log 2>&1; \
			grep -h "^assertions: [0-9]* searches" $(FAULT_DIR)/$$name.slow.log; \
		fi; \
		count=$$(cat $(FAULT_DIR)/$$name.out/current/run*/sim.log $(FAULT_DIR)/$$name.slow.log 2>/dev/null | \
			grep -c "assertion $$check failed"); \
		echo "assertion-faults: $$name: $$check reported $$count times"; \
		if [ "$$count" -eq 0 ]; then echo "assertion-faults: FAIL, $$check never fired on $$name"; exit 1; fi; \
	done

.PHONY: assertion-faults

# Counter clear: the register file's unit testbench and the testbench run with the counters test
COUNTER_DIR ?= build/counters
COUNTER_RTL ?= rtl
COUNTERS_RUN := +test=passthrough,counters
counter_bench_files = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	tb/ctd_tb_pkg.sv tb/sram_model.sv $(wildcard $(1)/*.sv) tb/ctd_tb.sv

counters-unit:
	@mkdir -p $(COUNTER_DIR)
	@echo "counters-unit: register file unit testbench on $(COUNTER_RTL), log in $(COUNTER_DIR)/unit.log"
	@$(TRANSACTION_SIM) tests/unit/ctd_regs_clear_tb.sv $(addprefix $(COUNTER_RTL)/,ctd_regs.sv ctd_sync.sv ctd_clock_gate.sv) \
		--top ctd_regs_clear_tb > $(COUNTER_DIR)/unit.log 2>&1; echo "exit $$?" >> $(COUNTER_DIR)/unit.log
	@echo "counters-unit: testbench run $(COUNTERS_RUN) on $(COUNTER_RTL), log in $(COUNTER_DIR)/counters.log"
	@$(TRANSACTION_SIM) $(call counter_bench_files,$(COUNTER_RTL)) --top ctd_tb --seed 1 $(COUNTERS_RUN) \
		> $(COUNTER_DIR)/counters.log 2>&1; echo "exit $$?" >> $(COUNTER_DIR)/counters.log
	@passed=0; for test in unit counters; do \
		log=$(COUNTER_DIR)/$$test.log; \
		if grep -q "^exit 0$$" $$log && grep -q "^BENCH PASS$$" $$log; then \
			echo "counters-unit: $$test passed"; passed=$$((passed + 1)); \
		else \
			echo "counters-unit: $$test FAILED: $$(grep -h -m1 "BENCH FAIL\|error" $$log)"; \
		fi; \
	done; echo "$$passed passed, $$((2 - passed)) failed"; [ $$passed -eq 2 ]

# The same tests must fail on release 1.1's RTL, which has no counter clear
COUNTER_OLD_RTL := $(COUNTER_DIR)/release_1_1/rtl
counters-unit-release:
	@rm -rf $(COUNTER_DIR)/release_1_1 && mkdir -p $(COUNTER_DIR)/release_1_1
	git archive --format=tar f8b601b rtl | tar -x -C $(COUNTER_DIR)/release_1_1
	@if $(MAKE) --no-print-directory counters-unit COUNTER_RTL=$(COUNTER_OLD_RTL) COUNTER_DIR=$(COUNTER_DIR)/release_1_1 \
			> $(COUNTER_DIR)/unit_release.log 2>&1; then \
		echo "counters-unit-release: FAIL, the counter tests pass on release 1.1's RTL"; exit 1; fi
	@grep -h "BENCH FAIL" $(COUNTER_DIR)/release_1_1/*.log
	@test "$$(grep -l "BENCH FAIL" $(COUNTER_DIR)/release_1_1/unit.log $(COUNTER_DIR)/release_1_1/counters.log | wc -l)" -eq 2 || \
		{ echo "counters-unit-release: FAIL, a test did not fail on release 1.1's RTL"; exit 1; }
	@echo "counters-unit-release: both tests fail on release 1.1's RTL"

# Each of the 20 targeted mutants of the counter clear must fail the unit testbench or the counters run
counter-mutants:
	MUTANT_SIM="$(TRANSACTION_SIM)" $(PYTHON_EXE) tests/counter_mutants.py --src . --out $(COUNTER_DIR)/mutants \
		--run "--seed 1 $(COUNTERS_RUN)"

.PHONY: counters-unit counters-unit-release counter-mutants

# Register loads and SRAM port accesses over the workload run, counted by a module generated from the register
# banks of a placed layout. LOAD_DB can name the placed layout of another release whose registers have the same
# names, and the script fails on any bank that the RTL under test does not hold.
LOAD_RTL ?= rtl
LOAD_DIR ?= build/power/load_counts
LOAD_TABLE ?= build/power/load_counts.rst
LOAD_DB ?= $(FLOW_DIR)/3_place.odb

load-counts: $(LOAD_DB)
	@mkdir -p $(LOAD_DIR)
	@rm -f $(LOAD_DIR)/banks.tsv $(LOAD_DIR)/macros.tsv
	@echo "load-counts: register banks of $(LOAD_DB), log in $(LOAD_DIR)/register_banks.log"
	@REPORT_DB=$(LOAD_DB) BANK_TABLE=$(LOAD_DIR)/banks.tsv MACRO_TABLE=$(LOAD_DIR)/macros.tsv \
		$(call layout,scripts/register_banks.tcl,$(LOAD_DIR)/register_banks.log)
	@grep -h "^register banks:" $(LOAD_DIR)/register_banks.log
	TRANSACTION_SIM="$(TRANSACTION_SIM)" $(PYTHON_EXE) scripts/load_counts.py --rtl $(LOAD_RTL) \
		--banks $(LOAD_DIR)/banks.tsv --macros $(LOAD_DIR)/macros.tsv --database $(LOAD_DB) \
		--out $(LOAD_DIR) --table $(LOAD_TABLE)

.PHONY: load-counts
