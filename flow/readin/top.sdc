# ctd read-in test top

# Clocks
# The neighbours' flops take the same clocks through ports of their own, so that their wires stay short.
create_clock -name clk_core -period 12.8 [get_ports {clk_core neighbour_clk_core_*}]
create_clock -name clk_smp -period 100.0 [get_ports {clk_smp neighbour_clk_smp_*}]
create_clock -name clk_apb -period 40.0 [get_ports {clk_apb neighbour_clk_apb_*}]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# Balance the neighbours to the block's port registers
# The chip's tree is balanced so that the neighbours' flops see the clock at the mean arrival inside the block.
# The model holds that arrival in its arcs, so the block's clock pins take the edge at 0.
foreach clock {clk_core clk_smp clk_apb} {
    foreach port [get_ports -quiet neighbour_${clock}_*] {
        set_clock_latency -source -clock $clock $::readin_balance($clock) $port
    }
}

# Test pins
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
