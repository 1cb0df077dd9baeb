# ctd

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/handoff.mk
include flow/picture.mk
include tools/tools.mk
include tools/eco_tools.mk
include bench/bench.mk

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

compare-transactions: bench-sources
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

assertions: bench-sources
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

# Macro clock gate assertions, bound into every SRAM bank over every bench run. The runs together must see a
# macro access and a closing edge of the write port, so that a bench change that leaves the banks idle cannot pass
# the checks unexercised.
GATE_ASSERT_DIR ?= build/gate_assertions
GATE_ASSERT_JOBS ?= 4

gate-assertions: bench-sources
	@status=0; \
	TRANSACTION_SIM="$(TRANSACTION_SIM)" $(PYTHON_EXE) scripts/compare_transactions.py --check-only \
		--bind tests/assertions/ctd_macro_gate_assertions.sv --summary '^macro gates:' \
		--rtl $(ASSERT_RTL) --lanes $(COMPARE_LANES) --jobs $(GATE_ASSERT_JOBS) --out $(GATE_ASSERT_DIR) || status=1; \
	accesses=$$(cat $(GATE_ASSERT_DIR)/current/run*/sim.log | \
		sed -n 's/^macro gates: [0-9]* banks, \([0-9]*\) accesses.*/\1/p' | awk '{ sum += $$1 } END { print sum + 0 }'); \
	echo "gate-assertions: $$accesses macro accesses over all runs"; \
	if [ "$$accesses" -eq 0 ]; then echo "gate-assertions: FAIL, no run accessed a macro"; status=1; fi; \
	closings=$$(cat $(GATE_ASSERT_DIR)/current/run*/sim.log | \
		sed -n 's/^macro gates: .* \([0-9][0-9]*\) closing edges,.*/\1/p' | awk '{ sum += $$1 } END { print sum + 0 }'); \
	echo "gate-assertions: $$closings closing edges of the write port over all runs"; \
	if [ "$$closings" -eq 0 ]; then echo "gate-assertions: FAIL, no run closed a write port"; status=1; fi; \
	exit $$status

.PHONY: gate-assertions

# Each gate assertion seen to fire on a copy of the RTL with one wrong gate enable or select. With both selects
# held off, the access count over all runs must fail as well, and so must the closing count on a write port that
# is never closed.
GATE_FAULT_DIR ?= build/gate_assertion_faults
GATE_FAULTS := write_gate_late:write_port_edge write_gate_gap:write_port_edge write_gate_unclosed:write_port_closed \
	write_gate_early:stray_macro_edge write_gate_closing_twice:stray_macro_edge write_gate_open:stray_macro_edge \
	read_gate_early:read_port_edge load_early:read_data_load selects_off:macro_access_seen

gate-assertion-faults:
	$(PYTHON_EXE) tests/assertions/make_gate_faults.py --out $(GATE_FAULT_DIR)
	@for fault in $(GATE_FAULTS); do \
		name=$${fault%%:*}; check=$${fault##*:}; \
		echo "gate-assertion-faults: $$name, expecting $$check"; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory gate-assertions ASSERT_RTL=$(GATE_FAULT_DIR)/$$name \
			GATE_ASSERT_DIR=$(GATE_FAULT_DIR)/$$name.out > $(GATE_FAULT_DIR)/$$name.log 2>&1; \
		grep -h "^[0-9]* passed, [0-9]* failed\|^gate-assertions: " $(GATE_FAULT_DIR)/$$name.log; \
		count=$$(cat $(GATE_FAULT_DIR)/$$name.out/current/run*/sim.log 2>/dev/null | grep -c "assertion $$check failed"); \
		echo "gate-assertion-faults: $$name: $$check reported $$count times, $$(( $$(date +%s) - start )) s"; \
		if [ "$$count" -eq 0 ]; then echo "gate-assertion-faults: FAIL, $$check never fired on $$name"; exit 1; fi; \
	done
	@grep -q "^gate-assertions: FAIL, no run accessed a macro" $(GATE_FAULT_DIR)/selects_off.log || \
		{ echo "gate-assertion-faults: FAIL, the access count over all runs passed on selects_off"; exit 1; }
	@echo "gate-assertion-faults: the access count over all runs fails on selects_off"
	@grep -q "^gate-assertions: FAIL, no run closed a write port" $(GATE_FAULT_DIR)/write_gate_unclosed.log || \
		{ echo "gate-assertion-faults: FAIL, the closing count over all runs passed on write_gate_unclosed"; exit 1; }
	@echo "gate-assertion-faults: the closing count over all runs fails on write_gate_unclosed"

.PHONY: gate-assertion-faults

# Counter clear: the register file's unit testbench and the testbench run with the counters test
COUNTER_DIR ?= build/counters
COUNTER_RTL ?= rtl
COUNTERS_RUN := +test=passthrough,counters

counters-unit: bench-sources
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
counter-mutants: bench-sources
	MUTANT_SIM="$(TRANSACTION_SIM)" $(PYTHON_EXE) tests/counter_mutants.py --src . --bench $(BENCH_SRC)/tb \
		--out $(COUNTER_DIR)/mutants --run "--seed 1 $(COUNTERS_RUN)"

.PHONY: counters-unit counters-unit-release counter-mutants

# Register loads and SRAM port accesses over the workload run, counted by a module generated from the register
# banks of a placed layout. LOAD_DB can name the placed layout of another release whose registers have the same
# names, and the script fails on any bank that the RTL under test does not hold.
LOAD_RTL ?= rtl
LOAD_DIR ?= build/power/load_counts
LOAD_TABLE ?= build/power/load_counts.rst
LOAD_DB ?= $(FLOW_DIR)/3_place.odb

load-counts: $(LOAD_DB) bench-sources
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

# Lane schedule mutant of the address generator (issue_slots[1] stuck at 1). The schedule testbench must pass on rtl/
# and fail on the mutant at 2 lanes. At 3 lanes the mutant changes no output of ctd_engine_agu from reset, which the
# proof must show, and the same proof at 2 lanes must find the difference.
include tools/unit_reset.mk

LANE_DIR := build/lane_mutant
LANE_BASE ?= HEAD
LANE_MUTANT := $(LANE_DIR)/mutant/rtl
lane_schedule_files = tests/unit/ctd_engine_agu_schedule_tb.sv $(addprefix $(1)/,ctd_engine_agu.sv ctd_lane_schedule.sv ctd_bank_map.sv)

lane-schedule-test: $(SRAM_LIB)
	@mkdir -p $(LANE_DIR)
	@$(PYTHON_EXE) tests/unit/lane_schedule_mutant.py --base $(LANE_BASE) --out $(LANE_DIR)/mutant
	@echo "lane-schedule-test: schedule testbench on rtl/, log in $(LANE_DIR)/rtl.log"
	@$(TRANSACTION_SIM) $(call lane_schedule_files,rtl) --top ctd_engine_agu_schedule_tb \
		> $(LANE_DIR)/rtl.log 2>&1; echo "exit $$?" >> $(LANE_DIR)/rtl.log
	@echo "lane-schedule-test: schedule testbench on the mutant, log in $(LANE_DIR)/mutant.log"
	@$(TRANSACTION_SIM) $(call lane_schedule_files,$(LANE_MUTANT)) --top ctd_engine_agu_schedule_tb \
		> $(LANE_DIR)/mutant.log 2>&1; echo "exit $$?" >> $(LANE_DIR)/mutant.log
	@for lanes in 3 2; do \
		echo "lane-schedule-test: proof of ctd_engine_agu with the mutant at LANES=$$lanes, log in $(LANE_DIR)/proof$$lanes.log"; \
		$(call unit_reset_equivalence,ctd_engine_agu,$(LANE_BASE),$(LANE_MUTANT),$$lanes,$(LANE_DIR)/proof$$lanes) \
			> $(LANE_DIR)/proof$$lanes.log 2>&1; echo "exit $$?" >> $(LANE_DIR)/proof$$lanes.log; \
	done
	@passed=0; failed=0; \
	tally() { if [ $$1 = yes ]; then echo "lane-schedule-test: $$2 passed"; passed=$$((passed + 1)); \
		else echo "lane-schedule-test: $$2 FAILED, see $$3"; failed=$$((failed + 1)); fi; }; \
	grep -h "LANES=[0-9]: [0-9]* errors\|BENCH" $(LANE_DIR)/rtl.log $(LANE_DIR)/mutant.log; \
	grep -h "Verdict\|EQUAL\|DIFFERENT\|FAIL" $(LANE_DIR)/proof3.log $(LANE_DIR)/proof2.log; \
	ok=no; grep -q "^exit 0$$" $(LANE_DIR)/rtl.log && grep -q "^BENCH PASS$$" $(LANE_DIR)/rtl.log && ok=yes; \
	tally $$ok "testbench on rtl/" $(LANE_DIR)/rtl.log; \
	ok=no; grep -q "^exit [1-9]" $(LANE_DIR)/mutant.log && grep -q "^BENCH FAIL" $(LANE_DIR)/mutant.log && \
		grep -q "LANES=2: [1-9][0-9]* errors" $(LANE_DIR)/mutant.log && ok=yes; \
	tally $$ok "testbench fails on the mutant at 2 lanes" $(LANE_DIR)/mutant.log; \
	ok=no; grep -q "^exit 0$$" $(LANE_DIR)/proof3.log && grep -q "EQUAL ctd_engine_agu" $(LANE_DIR)/proof3.log && ok=yes; \
	tally $$ok "mutant proven to change no output at 3 lanes" $(LANE_DIR)/proof3.log; \
	ok=no; grep -q "^exit 1$$" $(LANE_DIR)/proof2.log && grep -q "DIFFERENT ctd_engine_agu" $(LANE_DIR)/proof2.log && ok=yes; \
	tally $$ok "proof finds the mutant at 2 lanes" $(LANE_DIR)/proof2.log; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: lane-schedule-test

# Scan-mode exemption of the macro clock gate assertions, on one SRAM bank. The testbench must pass with the
# assertions as they are, and fail with stray macro edges on a copy that also judges the cycles with scan_en high.
GATE_SCAN_DIR := build/gate_assertion_scan
GATE_SCAN_FAULT := $(GATE_SCAN_DIR)/ctd_macro_gate_assertions_no_scan.sv

gate-assertion-scan:
	@mkdir -p $(GATE_SCAN_DIR)
	@rm -f $(GATE_SCAN_FAULT) $(GATE_SCAN_DIR)/assertions.log $(GATE_SCAN_DIR)/no_exemption.log
	@$(PYTHON_EXE) tests/unit/gate_scan_fault.py --out $(GATE_SCAN_FAULT)
	@echo "gate-assertion-scan: bank testbench with the assertions, log in $(GATE_SCAN_DIR)/assertions.log"
	@$(TRANSACTION_SIM) $(call gate_scan_files,tests/assertions/ctd_macro_gate_assertions.sv) \
		--top ctd_sram_bank_scan_tb > $(GATE_SCAN_DIR)/assertions.log 2>&1; echo "exit $$?" >> $(GATE_SCAN_DIR)/assertions.log
	@echo "gate-assertion-scan: bank testbench without the scan exemption, log in $(GATE_SCAN_DIR)/no_exemption.log"
	@$(TRANSACTION_SIM) $(call gate_scan_files,$(GATE_SCAN_FAULT)) \
		--top ctd_sram_bank_scan_tb > $(GATE_SCAN_DIR)/no_exemption.log 2>&1; echo "exit $$?" >> $(GATE_SCAN_DIR)/no_exemption.log
	@passed=0; failed=0; \
	tally() { if [ $$1 = yes ]; then echo "gate-assertion-scan: $$2 passed"; passed=$$((passed + 1)); \
		else echo "gate-assertion-scan: $$2 FAILED, see $$3"; failed=$$((failed + 1)); fi; }; \
	for log in assertions no_exemption; do \
		echo "gate-assertion-scan: $$log.log"; \
		grep -h "^bank scan: [0-9]* \|^bank scan: shift of\|^bank scan: assertions\|^ERROR [0-9.]* ns: \|^BENCH\|^exit " \
			$(GATE_SCAN_DIR)/$$log.log | sed 's/^/  /'; \
	done; \
	log=$(GATE_SCAN_DIR)/assertions.log; \
	ok=no; grep -q "^exit 0$$" $$log && grep -q "^BENCH PASS$$" $$log && \
		grep -q "^bank scan: [1-9][0-9]* scan cycles," $$log && ok=yes; \
	tally $$ok "testbench with the scan exemption" $$log; \
	log=$(GATE_SCAN_DIR)/no_exemption.log; \
	ok=no; grep -q "^exit [1-9]" $$log && grep -q "^BENCH FAIL" $$log && \
		grep -q "assertion stray_macro_edge failed [1-9][0-9]* times" $$log && ok=yes; \
	tally $$ok "testbench fails with stray macro edges without the exemption" $$log; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: gate-assertion-scan
