# Simulator commands of the release 1.5 ECO tests

# Cores of the ECO simulations, which run beside layout jobs
ECO_CPUS ?= 8-11
ECO_PIN = taskset -c $(ECO_CPUS)

# Kit cell models behind the clock gates
eco_cell_models = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

# Unit testbench of the register file, from an RTL folder
eco_unit_files = $(eco_cell_models) eco/tests/ctd_regs_lost_tb.sv \
	$(addprefix $(1)/,ctd_regs.sv ctd_sync.sv ctd_clock_gate.sv)

# Testbench of a bench folder (2) on an RTL folder (1)
eco_bench_files = $(eco_cell_models) $(2)/ctd_tb_pkg.sv $(2)/sram_model.sv $(wildcard $(1)/*.sv) $(2)/ctd_tb.sv

# Testbench built once through the simulator's Verilator interface, as sign-off builds it: RTL folder (1), bench
# folder (2), build folder (3), log (4)
eco_bench_build = $(ECO_PIN) $(POPPY) verilate --binary --timing -j 4 -Wno-fatal --Mdir $(3) --top-module ctd_tb \
	$(call eco_bench_files,$(1),$(2)) > $(4) 2>&1

# Testbench on a flat gate netlist (1) with the bench folder (2), from a random two-state start of seed (3).
# Flops and latches take one unit of delay, as in the scan shift. Two states, because flops without reset would
# otherwise leave scan_out unknown, which the testbench fails.
eco_netlist_sim = $(ECO_PIN) $(POPPY) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
	--two-state=random:$(3) --two-state-fast --two-state-module ctd \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(2)/ctd_tb_pkg.sv $(2)/sram_model.sv $(1) $(2)/ctd_tb.sv --top ctd_tb --seed $(3)
