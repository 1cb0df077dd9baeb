# ctd port figures

# Clocks
create_clock -name clk_core -period 12.8 [get_ports clk_core]
create_clock -name clk_smp -period 100.0 [get_ports clk_smp]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_propagated_clock [all_clocks]

# Test pins
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Ports at the clock edge
# Every delay is 0, so a setup or hold figure is the check's distance from the edge at the clock pin.
set_input_delay 0.0 -clock clk_smp [get_ports {smp_valid smp_i* smp_q*}]
set_input_delay 0.0 -clock clk_core [get_ports {pt_in* det_ready}]
set_output_delay 0.0 -clock clk_core [get_ports {pt_out* det_valid det_data*}]
set_input_delay 0.0 -clock clk_apb [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay 0.0 -clock clk_apb [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.020 [all_outputs]

# Derates
# The model's delay arcs are nominal and its checks already hold the block's derates, so the chip's derate
# serves both the model and the flat block.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set sram_cells [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}
