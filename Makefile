# ctd

.DEFAULT_GOAL := place

include flow/flow.mk
include tools/tools.mk

synth: $(SYNTH_NETLIST)

.PHONY: synth
