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
BASE ?= a59f8f2
COMPARE_LANES ?= 3
COMPARE_DIR ?= build/transactions

compare-transactions:
	TRANSACTION_SIM="$(TRANSACTION_SIM)" $(PYTHON_EXE) scripts/compare_transactions.py \
		--base $(BASE) --lanes $(COMPARE_LANES) --out $(COMPARE_DIR)

.PHONY: compare-transactions

# Build everything, run the project's own checks, then the sign-off command
signoff:
	MAKE="$(MAKE)" FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) scripts/signoff_all.sh

.PHONY: signoff
