# ctd synthesis with every module kept, for cells and area by unit
# Same libraries, cell bars, register policy and constraints as synth.tcl. Only the hierarchy differs,
# so the totals come out a little above the flat netlist's, where logic is shared across borders.

set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 3}]
set out_dir $::env(BREAKDOWN_DIR)
set cells_dir $::env(CELLS_DIR)
file mkdir $out_dir

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

set list_file [open $cells_dir/dont_use_synthesis.txt]
set barred [split [string trim [read $list_file]] "\n"]
close $list_file
set_dont_use $barred
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

set sources [lsort [glob -nocomplain {*}$::env(RTL_FILES)]]
if {![llength $sources]} {
    error "no RTL found in $::env(RTL_FILES)"
}
set_keep_hierarchy -all
read_slang -top ctd -G LANES=$lanes {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize

write_netlist $out_dir/ctd_hier.v
report_cell_usage > $out_dir/cells_by_module.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/timing.rpt
