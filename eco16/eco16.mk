# Release 1.6: reset edges in the testbench, on release 1.5's layout

ECO16_DIR ?= build/eco16
ECO16_SRC := $(ECO16_DIR)/src
ECO16_PATCHES := $(sort $(wildcard eco16/*.patch))

# Copy release 1.5's patched sources and apply the release 1.6 patches
$(ECO16_SRC)/patched.ok: $(ECO_SRC)/patched.ok $(call stamp,$(ECO16_PATCHES))
	@rm -rf $(ECO16_SRC) && mkdir -p $(ECO16_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO16_SRC)/
	@for patch_file in $(ECO16_PATCHES); do \
		echo "eco16: applying $$patch_file"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO16_SRC) < $$patch_file || exit 1; \
	done
	@touch $@

eco16-sources: $(ECO16_SRC)/patched.ok

.PHONY: eco16-sources

# Random-start test: every bench run of eco16/design.json from RANDOM_SEEDS random starts, and the tests that
# failed from release 1.5's power-up alone from RANDOM_TEST_SEEDS, on RANDOM_RTL with the bench in RANDOM_BENCH
RANDOM_RTL ?= $(ECO16_SRC)/rtl
RANDOM_BENCH ?= $(ECO16_SRC)/tb
RANDOM_DIR ?= $(ECO16_DIR)/random_starts
RANDOM_SEEDS ?= 8
RANDOM_TEST_SEEDS ?= 32
RANDOM_JOBS ?= 12
RANDOM_PIN ?= taskset -c 0-11
RANDOM_OPTIONS ?=

random-starts: eco16-sources
	@rm -rf $(RANDOM_DIR) && mkdir -p $(RANDOM_DIR)
	@echo "random-starts: building the testbench of $(RANDOM_BENCH) on $(RANDOM_RTL), log in $(RANDOM_DIR)/build.log"
	@$(call eco_bench_build,$(RANDOM_RTL),$(RANDOM_BENCH),$(RANDOM_DIR)/obj,$(RANDOM_DIR)/build.log) || \
		{ tail -20 $(RANDOM_DIR)/build.log; exit 1; }
	$(PYTHON_EXE) scripts/random_starts.py --binary $(RANDOM_DIR)/obj/Vctd_tb --design eco16/design.json \
		--out $(RANDOM_DIR) --seeds $(RANDOM_SEEDS) --test-seeds $(RANDOM_TEST_SEEDS) --jobs $(RANDOM_JOBS) \
		--launcher "$(RANDOM_PIN)" $(RANDOM_OPTIONS)

# Short form for CI: the four tests from seed 5's random start
random-starts-short:
	@$(MAKE) --no-print-directory random-starts RANDOM_DIR=$(ECO16_DIR)/random_starts_short RANDOM_JOBS=4 \
		RANDOM_PIN= RANDOM_OPTIONS="--only-seed 5"

# The same test must fail on release 1.5's sources, whose testbench holds the resets low from time zero. The
# four tests from seed 5 are enough to show it; RELEASE15_OPTIONS= runs every start.
RELEASE15_OPTIONS ?= --only-seed 5

random-starts-release15: eco16-sources
	@if $(MAKE) --no-print-directory random-starts RANDOM_RTL=$(ECO_SRC)/rtl RANDOM_BENCH=$(ECO_SRC)/tb \
			RANDOM_DIR=$(ECO16_DIR)/random_starts_release15 RANDOM_OPTIONS="$(RELEASE15_OPTIONS)" \
			> $(ECO16_DIR)/random_starts_release15.log 2>&1; then \
		echo "random-starts-release15: FAIL, every random start passes on release 1.5's sources"; exit 1; fi
	@grep "^random-starts: +test\|^[0-9]* passed, [0-9]* failed" $(ECO16_DIR)/random_starts_release15.log
	@grep -q "^random-starts: FAILED +test=backpressure from seed 5 " $(ECO16_DIR)/random_starts_release15.log || \
		{ echo "random-starts-release15: FAIL, backpressure from seed 5 did not fail"; exit 1; }
	@echo "random-starts-release15: the test fails on release 1.5's sources, as expected"

.PHONY: random-starts random-starts-short random-starts-release15

# A test on the ECO's final netlist with the release 1.6 testbench, from several two-state random starts side by
# side, each start on its own set of cores
ECO16_NETLIST ?= $(ECO_DIR)/flow/6_final.v
ECO16_NETLIST_RUN ?= +test=backpressure
ECO16_NETLIST_SEEDS ?= 1 2 3
ECO16_NETLIST_CPU_SETS ?= 0-3 4-7 8-11
ECO16_NETLIST_DIR ?= $(ECO16_DIR)/netlist_starts
ECO16_NETLIST_TIMEOUT ?= 3600

eco16-netlist-starts: eco16-sources
	@test -f $(ECO16_NETLIST) || { echo "eco16-netlist-starts: FAIL, no netlist $(ECO16_NETLIST)"; exit 1; }
	@rm -rf $(ECO16_NETLIST_DIR) && mkdir -p $(ECO16_NETLIST_DIR)
	@set -- $(ECO16_NETLIST_CPU_SETS); \
	for seed in $(ECO16_NETLIST_SEEDS); do \
		[ $$# -gt 0 ] || { echo "eco16-netlist-starts: FAIL, fewer core sets than starts"; exit 1; }; \
		$(MAKE) --no-print-directory eco16-netlist-start SEED=$$seed ECO_CPUS=$$1 \
			> $(ECO16_NETLIST_DIR)/start$$seed.out 2>&1 & \
		shift; \
	done; \
	wait; \
	passed=0; failed=0; \
	for seed in $(ECO16_NETLIST_SEEDS); do \
		cat $(ECO16_NETLIST_DIR)/start$$seed.out; \
		if grep -q "^eco16-netlist-start: passed" $(ECO16_NETLIST_DIR)/start$$seed.out; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# One start; the parallel calls above must not each make the sources again
eco16-netlist-start:
	@log=$(ECO16_NETLIST_DIR)/seed$(SEED).log; \
	echo "eco16-netlist-start: $(ECO16_NETLIST_RUN) on $(ECO16_NETLIST) from start $(SEED) on cores $(ECO_CPUS), log in $$log"; \
	start=$$(date +%s); \
	timeout $(ECO16_NETLIST_TIMEOUT) $(call eco_netlist_sim,$(ECO16_NETLIST),$(ECO16_SRC)/tb,$(SEED)) \
		$(ECO16_NETLIST_RUN) > $$log 2>&1; status=$$?; \
	echo "exit $$status" >> $$log; \
	grep -h "^ERROR\|^BENCH" $$log | head -5 | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log; then \
		echo "eco16-netlist-start: passed from start $(SEED) in $$(( $$(date +%s) - start )) s"; \
	else echo "eco16-netlist-start: FAILED from start $(SEED), exit $$status after $$(( $$(date +%s) - start )) s"; exit 1; fi

.PHONY: eco16-netlist-starts eco16-netlist-start

# The testbench's check of reads of words not written since the core reset must fire on a copy of the RTL whose
# writer counts itself primed after 512 samples, half a window early
UNWRITTEN_DIR ?= $(ECO16_DIR)/unwritten_fault

unwritten-read-fault: eco16-sources
	@rm -rf $(UNWRITTEN_DIR) && mkdir -p $(UNWRITTEN_DIR)
	cp -r $(ECO16_SRC)/rtl $(UNWRITTEN_DIR)/rtl
	sed -i 's/sample_count_next\[31:10\] != .0/sample_count_next[31:9] != '"'"'0/' $(UNWRITTEN_DIR)/rtl/ctd_buffer_writer.sv
	@! cmp -s $(ECO16_SRC)/rtl/ctd_buffer_writer.sv $(UNWRITTEN_DIR)/rtl/ctd_buffer_writer.sv || \
		{ echo "unwritten-read-fault: FAIL, the copy of the writer did not change"; exit 1; }
	@$(MAKE) --no-print-directory unwritten-read-build
	@$(ECO_PIN) $(UNWRITTEN_DIR)/obj/Vctd_tb +test=workload +period_ns=12.8 > $(UNWRITTEN_DIR)/workload.log 2>&1; \
	grep -m3 "not written since the core reset" $(UNWRITTEN_DIR)/workload.log || \
		{ echo "unwritten-read-fault: FAIL, no read of an unwritten word was reported"; exit 1; }
	@echo "unwritten-read-fault: the check fires on the early writer"

# The copy exists only once the rule above has made it, so its build runs in a make of its own
unwritten-read-build:
	@echo "unwritten-read-fault: building the testbench on the early writer, log in $(UNWRITTEN_DIR)/build.log"
	@$(call eco_bench_build,$(UNWRITTEN_DIR)/rtl,$(ECO16_SRC)/tb,$(UNWRITTEN_DIR)/obj,$(UNWRITTEN_DIR)/build.log) || \
		{ tail -20 $(UNWRITTEN_DIR)/build.log; exit 1; }

.PHONY: unwritten-read-fault unwritten-read-build
