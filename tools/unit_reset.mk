# Unit equivalence from reset

UNIT_RESET_THREADS ?= 2
UNIT_RESET_BUDGET ?= 600

# Prove a unit of an RTL folder against its RTL at a commit, from reset: unit, commit, folder, lanes, work folder
unit_reset_equivalence = $(PYTHON_EXE) tools/unit_reset_equivalence.py --unit $(1) --base $(2) --rtl $(3) --lanes $(4) \
	--work $(5) --clock clk --reset rst_n=0 --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	--threads $(UNIT_RESET_THREADS) --budget $(UNIT_RESET_BUDGET) --gatesyn $(GATESYN) --eqcheck $(EQCHECK)
