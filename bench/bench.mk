# Testbench of release 1.7

BENCH_DIR ?= build/bench
BENCH_SRC := $(BENCH_DIR)/src
BENCH_PATCHES := eco/tb.patch eco16/tb.patch $(sort $(wildcard bench/*.patch))

# Copy the locked testbench and apply the patches of releases 1.5, 1.6 and 1.7 in that order
$(BENCH_SRC)/patched.ok: $(call stamp,$(wildcard tb/*.sv) $(BENCH_PATCHES))
	@rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	@for patch_file in $(BENCH_PATCHES); do \
		echo "bench: applying $$patch_file"; \
		patch -p1 --no-backup-if-mismatch -s -d $(BENCH_SRC) < $$patch_file || exit 1; \
	done
	@touch $@

bench-sources: $(BENCH_SRC)/patched.ok

# Release 1.6's RTL (release 1.4's with the lost-record flag), for the tests that must fail on it
PREVIOUS_COMMIT := 58a1a70
PREVIOUS_RTL := $(BENCH_DIR)/release_1_6/rtl

$(PREVIOUS_RTL)/patched.ok:
	@rm -rf $(BENCH_DIR)/release_1_6 && mkdir -p $(BENCH_DIR)/release_1_6
	git archive --format=tar $(PREVIOUS_COMMIT) rtl eco/rtl.patch | tar -x -C $(BENCH_DIR)/release_1_6
	patch -p1 --no-backup-if-mismatch -s -d $(BENCH_DIR)/release_1_6 < $(BENCH_DIR)/release_1_6/eco/rtl.patch
	@touch $@

previous-rtl: $(PREVIOUS_RTL)/patched.ok

.PHONY: bench-sources previous-rtl

# Release 1.7's tests seen to fail on release 1.6's RTL: the cancellation of a chirp whose spectrum has a constant
# phase, and a refused APB access met by a core reset. The testbench's binary exits 0 on a failure too, so its
# verdict line decides.
BENCH_FAULT_DIR ?= $(BENCH_DIR)/faults
BENCH_FAULT_RUNS ?= "+test=cases +cases=cancel_tb253" "+test=refused_reset"

bench-faults: bench-sources previous-rtl
	@rm -rf $(BENCH_FAULT_DIR) && mkdir -p $(BENCH_FAULT_DIR)
	@echo "bench-faults: building the testbench on rtl, log in $(BENCH_FAULT_DIR)/current.build.log"
	@$(call eco_bench_build,rtl,$(BENCH_SRC)/tb,$(BENCH_FAULT_DIR)/current,$(BENCH_FAULT_DIR)/current.build.log) || \
		{ tail -20 $(BENCH_FAULT_DIR)/current.build.log; exit 1; }
	@echo "bench-faults: building the testbench on $(PREVIOUS_RTL), log in $(BENCH_FAULT_DIR)/previous.build.log"
	@$(call eco_bench_build,$(PREVIOUS_RTL),$(BENCH_SRC)/tb,$(BENCH_FAULT_DIR)/previous,$(BENCH_FAULT_DIR)/previous.build.log) || \
		{ tail -20 $(BENCH_FAULT_DIR)/previous.build.log; exit 1; }
	@passed=0; failed=0; \
	for run in $(BENCH_FAULT_RUNS); do \
		name=$$(echo "$$run" | sed 's/.*=//'); \
		for version in current previous; do \
			log=$(BENCH_FAULT_DIR)/$$version.$$name.log; \
			$(ECO_PIN) $(BENCH_FAULT_DIR)/$$version/Vctd_tb $$run > $$log 2>&1; status=$$?; \
			verdict=$$(grep -h "^BENCH" $$log | tail -1); \
			echo "bench-faults: $$run on the $$version RTL: exit $$status, $${verdict:-no verdict}"; \
			if [ $$version = current ]; then ok=$$( [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && echo yes ); \
			else ok=$$( case "$$verdict" in "BENCH FAIL"*) echo yes;; esac ); fi; \
			if [ "$$ok" = yes ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
				echo "bench-faults: FAIL, expected the run to $$( [ $$version = current ] && echo pass || echo fail ), see $$log"; fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: bench-faults

# Random-start test: every bench run of design.json from RANDOM_SEEDS random starts, and the tests that
# failed from the earlier testbench's power-up alone from RANDOM_TEST_SEEDS, on RANDOM_RTL with the testbench in
# RANDOM_BENCH
RANDOM_RTL ?= rtl
RANDOM_BENCH ?= $(BENCH_SRC)/tb
RANDOM_DIR ?= $(BENCH_DIR)/random_starts
RANDOM_SEEDS ?= 8
RANDOM_TEST_SEEDS ?= 32
RANDOM_JOBS ?= 12
RANDOM_PIN ?= taskset -c 0-11
RANDOM_OPTIONS ?=

random-starts: bench-sources
	@rm -rf $(RANDOM_DIR) && mkdir -p $(RANDOM_DIR)
	@echo "random-starts: building the testbench of $(RANDOM_BENCH) on $(RANDOM_RTL), log in $(RANDOM_DIR)/build.log"
	@$(call eco_bench_build,$(RANDOM_RTL),$(RANDOM_BENCH),$(RANDOM_DIR)/obj,$(RANDOM_DIR)/build.log) || \
		{ tail -20 $(RANDOM_DIR)/build.log; exit 1; }
	$(PYTHON_EXE) scripts/random_starts.py --binary $(RANDOM_DIR)/obj/Vctd_tb --design design.json \
		--out $(RANDOM_DIR) --seeds $(RANDOM_SEEDS) --test-seeds $(RANDOM_TEST_SEEDS) --jobs $(RANDOM_JOBS) \
		--launcher "$(RANDOM_PIN)" $(RANDOM_OPTIONS)

# Short form for CI: the four tests from seed 5's random start
random-starts-short:
	@$(MAKE) --no-print-directory random-starts RANDOM_DIR=$(BENCH_DIR)/random_starts_short RANDOM_JOBS=4 \
		RANDOM_PIN= RANDOM_OPTIONS="--only-seed 5"

.PHONY: random-starts random-starts-short

# The final netlist with the testbench from several two-state random starts side by side, each start on its own
# set of cores
NETLIST_STARTS_NETLIST ?= $(FLOW_DIR)/6_final.v
NETLIST_STARTS_RUN ?= +test=backpressure
NETLIST_STARTS_SEEDS ?= 1 2 3
NETLIST_STARTS_CPU_SETS ?= 0-3 4-7 8-11
NETLIST_STARTS_DIR ?= $(BENCH_DIR)/netlist_starts
NETLIST_STARTS_TIMEOUT ?= 3600

netlist-starts: bench-sources
	@test -f $(NETLIST_STARTS_NETLIST) || { echo "netlist-starts: FAIL, no netlist $(NETLIST_STARTS_NETLIST)"; exit 1; }
	@rm -rf $(NETLIST_STARTS_DIR) && mkdir -p $(NETLIST_STARTS_DIR)
	@set -- $(NETLIST_STARTS_CPU_SETS); \
	for seed in $(NETLIST_STARTS_SEEDS); do \
		[ $$# -gt 0 ] || { echo "netlist-starts: FAIL, fewer core sets than starts"; exit 1; }; \
		$(MAKE) --no-print-directory netlist-start SEED=$$seed ECO_CPUS=$$1 \
			> $(NETLIST_STARTS_DIR)/start$$seed.out 2>&1 & \
		shift; \
	done; \
	wait; \
	passed=0; failed=0; \
	for seed in $(NETLIST_STARTS_SEEDS); do \
		cat $(NETLIST_STARTS_DIR)/start$$seed.out; \
		if grep -q "^netlist-start: passed" $(NETLIST_STARTS_DIR)/start$$seed.out; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# One start; the parallel calls above must not each make the sources again
netlist-start:
	@log=$(NETLIST_STARTS_DIR)/seed$(SEED).log; \
	echo "netlist-start: $(NETLIST_STARTS_RUN) on $(NETLIST_STARTS_NETLIST) from start $(SEED) on cores $(ECO_CPUS), log in $$log"; \
	start=$$(date +%s); \
	timeout $(NETLIST_STARTS_TIMEOUT) $(call eco_netlist_sim,$(NETLIST_STARTS_NETLIST),$(BENCH_SRC)/tb,$(SEED)) \
		$(NETLIST_STARTS_RUN) > $$log 2>&1; status=$$?; \
	echo "exit $$status" >> $$log; \
	grep -h "^ERROR\|^BENCH" $$log | head -5 | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log; then \
		echo "netlist-start: passed from start $(SEED) in $$(( $$(date +%s) - start )) s"; \
	else echo "netlist-start: FAILED from start $(SEED), exit $$status after $$(( $$(date +%s) - start )) s"; exit 1; fi

.PHONY: netlist-starts netlist-start

# The testbench's check of reads of words not written since the core reset must fire on a copy of the RTL whose
# writer counts itself primed after 512 samples, half a window early
UNWRITTEN_DIR ?= $(BENCH_DIR)/unwritten_fault

unwritten-read-fault: bench-sources
	@rm -rf $(UNWRITTEN_DIR) && mkdir -p $(UNWRITTEN_DIR)
	cp -r rtl $(UNWRITTEN_DIR)/rtl
	sed -i 's/sample_count_next\[31:10\] != .0/sample_count_next[31:9] != '"'"'0/' $(UNWRITTEN_DIR)/rtl/ctd_buffer_writer.sv
	@! cmp -s rtl/ctd_buffer_writer.sv $(UNWRITTEN_DIR)/rtl/ctd_buffer_writer.sv || \
		{ echo "unwritten-read-fault: FAIL, the copy of the writer did not change"; exit 1; }
	@$(MAKE) --no-print-directory unwritten-read-build
	@$(ECO_PIN) $(UNWRITTEN_DIR)/obj/Vctd_tb +test=workload +period_ns=12.8 > $(UNWRITTEN_DIR)/workload.log 2>&1; \
	grep -m3 "not written since the core reset" $(UNWRITTEN_DIR)/workload.log || \
		{ echo "unwritten-read-fault: FAIL, no read of an unwritten word was reported"; exit 1; }
	@echo "unwritten-read-fault: the check fires on the early writer"

# The copy exists only once the rule above has made it, so its build runs in a make of its own
unwritten-read-build:
	@echo "unwritten-read-fault: building the testbench on the early writer, log in $(UNWRITTEN_DIR)/build.log"
	@$(call eco_bench_build,$(UNWRITTEN_DIR)/rtl,$(BENCH_SRC)/tb,$(UNWRITTEN_DIR)/obj,$(UNWRITTEN_DIR)/build.log) || \
		{ tail -20 $(UNWRITTEN_DIR)/build.log; exit 1; }

.PHONY: unwritten-read-fault unwritten-read-build
