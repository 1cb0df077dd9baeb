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

# Build everything, run the project's own checks, then the sign-off command
signoff:
	MAKE="$(MAKE)" FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) scripts/signoff_all.sh

.PHONY: signoff
