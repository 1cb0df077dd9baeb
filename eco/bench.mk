# Release 1.5 ECO: tests of the lost-record flag

include tools/eco_tools.mk

ECO_PYTEST ?= python3 -m pytest
ECO_TEST_DIR ?= $(ECO_DIR)/tests
ECO_UNIT_RTL ?= $(ECO_SRC)/rtl
ECO_LOST_RUN := +test=passthrough,counters,lost

# Model tests on the patched model
eco-model: eco-sources
	LOST_MODEL_DIR=$(CURDIR)/$(ECO_SRC)/model $(ECO_PIN) $(ECO_PYTEST) -q eco/tests

# Unit testbench of the register file and the testbench run with the lost test, on ECO_UNIT_RTL
eco-unit: eco-sources
	@mkdir -p $(ECO_TEST_DIR)
	@echo "eco-unit: register file unit testbench on $(ECO_UNIT_RTL), log in $(ECO_TEST_DIR)/unit.log"
	@$(ECO_PIN) $(TRANSACTION_SIM) $(call eco_unit_files,$(ECO_UNIT_RTL)) --top ctd_regs_lost_tb \
		> $(ECO_TEST_DIR)/unit.log 2>&1; echo "exit $$?" >> $(ECO_TEST_DIR)/unit.log
	@echo "eco-unit: testbench run $(ECO_LOST_RUN) on $(ECO_UNIT_RTL), log in $(ECO_TEST_DIR)/lost.log"
	@$(ECO_PIN) $(TRANSACTION_SIM) $(call eco_bench_files,$(ECO_UNIT_RTL),$(ECO_SRC)/tb) --top ctd_tb --seed 1 \
		$(ECO_LOST_RUN) > $(ECO_TEST_DIR)/lost.log 2>&1; echo "exit $$?" >> $(ECO_TEST_DIR)/lost.log
	@grep -h "^regs lost: [0-9]* checks\|\[lost\] [0-9]* rounds\|\[lost\] APB reset: " \
		$(ECO_TEST_DIR)/unit.log $(ECO_TEST_DIR)/lost.log | sed 's/^/  /'
	@passed=0; for test in unit lost; do \
		log=$(ECO_TEST_DIR)/$$test.log; \
		if grep -q "^exit 0$$" $$log && grep -q "^BENCH PASS$$" $$log; then \
			echo "eco-unit: $$test passed"; passed=$$((passed + 1)); \
		else \
			echo "eco-unit: $$test FAILED: $$(grep -h -m1 "BENCH FAIL\|error" $$log)"; \
		fi; \
	done; echo "$$passed passed, $$((2 - passed)) failed"; [ $$passed -eq 2 ]

# The same tests must fail on release 1.4's RTL, which has no flag: the unit testbench, the lost test and the
# counters test's check of STATUS after its drops
eco-unit-release: eco-sources
	@rm -rf $(ECO_TEST_DIR)/release_1_4 && mkdir -p $(ECO_TEST_DIR)/release_1_4
	@if $(MAKE) --no-print-directory eco-unit ECO_UNIT_RTL=rtl ECO_TEST_DIR=$(ECO_TEST_DIR)/release_1_4 \
			> $(ECO_TEST_DIR)/unit_release.log 2>&1; then \
		echo "eco-unit-release: FAIL, the lost-flag tests pass on release 1.4's RTL"; exit 1; fi
	@for log in unit lost; do \
		echo "eco-unit-release: $$log.log, $$(grep -c "^ERROR" $(ECO_TEST_DIR)/release_1_4/$$log.log) errors shown, first:"; \
		grep -h -m3 "^ERROR" $(ECO_TEST_DIR)/release_1_4/$$log.log | sed 's/^/  /'; \
	done
	@grep -h "^BENCH FAIL" $(ECO_TEST_DIR)/release_1_4/*.log
	@test "$$(grep -l "^BENCH FAIL" $(ECO_TEST_DIR)/release_1_4/unit.log $(ECO_TEST_DIR)/release_1_4/lost.log | wc -l)" -eq 2 || \
		{ echo "eco-unit-release: FAIL, a test did not fail on release 1.4's RTL"; exit 1; }
	@grep -q "\[lost\] STATUS after the first drops reads 2, expected 6" $(ECO_TEST_DIR)/release_1_4/lost.log || \
		{ echo "eco-unit-release: FAIL, the lost test did not miss the flag"; exit 1; }
	@grep -q "\[counters\] STATUS reads 00000002 after [0-9]* dropped records" $(ECO_TEST_DIR)/release_1_4/lost.log || \
		{ echo "eco-unit-release: FAIL, the counters test did not miss the flag"; exit 1; }
	@echo "eco-unit-release: both tests fail on release 1.4's RTL, the run in the lost and counters tests"

# Each targeted mutant of the flag must fail the unit testbench or the lost run
ECO_MUTANT_RUN := +test=lost

eco-mutants: eco-sources
	MUTANT_SIM="$(ECO_PIN) $(TRANSACTION_SIM)" $(PYTHON_EXE) eco/mutants.py --src $(ECO_SRC) --out $(ECO_DIR)/mutants \
		--run "--seed 1 $(ECO_MUTANT_RUN)"

# Every run of design.json's bench, with the lost test added to the counters run, on the patched testbench and
# RTL. The testbench is built once through the Verilator interface and each run gets the core clock's period last.
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
ECO_BENCH_RTL ?= $(ECO_SRC)/rtl
ECO_BENCH_JOBS ?= 4

eco-bench: eco-sources
	@rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	@echo "eco-bench: building the testbench on $(ECO_BENCH_RTL), log in $(ECO_BENCH_DIR)/build.log"
	@$(call eco_bench_build,$(ECO_BENCH_RTL),$(ECO_SRC)/tb,$(ECO_BENCH_DIR)/obj,$(ECO_BENCH_DIR)/build.log) || \
		{ tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }
	$(PYTHON_EXE) eco/tests/bench_runs.py --binary $(ECO_BENCH_DIR)/obj/Vctd_tb --out $(ECO_BENCH_DIR) \
		--add-test lost --beside counters --launcher "$(ECO_PIN)" --jobs $(ECO_BENCH_JOBS)

# The lost test on a flat gate netlist with the kit's cell models. It must pass on the ECO's final netlist, and fail
# on release 1.4's (ECO_RELEASE_NETLIST), which has no flag.
ECO_NETLIST ?= $(ECO_DIR)/flow/6_final.v
ECO_RELEASE_NETLIST ?= $(FLOW_DIR)/6_final.v
ECO_NETLIST_RUN ?= +test=lost
ECO_NETLIST_SEED ?= 1
ECO_NETLIST_DIR ?= $(ECO_DIR)/netlist_bench
ECO_NETLIST_TIMEOUT ?= 1800

eco-netlist-bench: eco-sources
	@test -f $(ECO_NETLIST) || { echo "eco-netlist-bench: FAIL, no netlist $(ECO_NETLIST)"; exit 1; }
	@mkdir -p $(ECO_NETLIST_DIR)
	@echo "eco-netlist-bench: $(ECO_NETLIST_RUN) on $(ECO_NETLIST), start $(ECO_NETLIST_SEED), log in $(ECO_NETLIST_DIR)/run.log"
	@start=$$(date +%s); \
	timeout $(ECO_NETLIST_TIMEOUT) $(call eco_netlist_sim,$(ECO_NETLIST),$(ECO_SRC)/tb,$(ECO_NETLIST_SEED)) \
		$(ECO_NETLIST_RUN) > $(ECO_NETLIST_DIR)/run.log 2>&1; status=$$?; \
	echo "exit $$status" >> $(ECO_NETLIST_DIR)/run.log; \
	grep -h "\] [0-9]* rounds\|\] APB reset: \|\] first read after\|^ERROR\|^BENCH" $(ECO_NETLIST_DIR)/run.log | head -20 | sed 's/^/  /'; \
	echo "eco-netlist-bench: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $(ECO_NETLIST_DIR)/run.log; then \
		echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

eco-netlist-bench-release: eco-sources
	@if $(MAKE) --no-print-directory eco-netlist-bench ECO_NETLIST=$(ECO_RELEASE_NETLIST) \
			ECO_NETLIST_DIR=$(ECO_NETLIST_DIR)/release_1_4; then \
		echo "eco-netlist-bench-release: FAIL, the lost test passes on $(ECO_RELEASE_NETLIST)"; exit 1; fi
	@grep -q "\[lost\] STATUS after the first drops reads 2, expected 6" $(ECO_NETLIST_DIR)/release_1_4/run.log || \
		{ echo "eco-netlist-bench-release: FAIL, the run did not fail on the missing flag"; exit 1; }
	@echo "eco-netlist-bench-release: the lost test fails on $(ECO_RELEASE_NETLIST), which has no flag"

.PHONY: eco-model eco-unit eco-unit-release eco-mutants eco-bench eco-netlist-bench eco-netlist-bench-release
