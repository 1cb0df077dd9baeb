# ctd port figures, flat block or timing model

set corner $::env(READIN_CORNER)
set view $::env(FIGURE_VIEW)
set work $::env(READIN_WORK)

if {$view eq "flat"} {
    # Read the routed block and its extracted parasitics
    read_db $::env(FLOW_DIR)/6_final.odb
    read_liberty $::env(CORNER_LIB)
    read_liberty $::env(SRAM_LIB)
    read_spef $::env(HANDOFF_DIR)/ctd_$corner.spef
} else {
    # Link the model in a shell with the block's own ports
    read_lef $::env(TECH_LEF)
    read_lef $::env(READIN_LEF)
    read_liberty $::env(HANDOFF_DIR)/ctd_$corner.lib
    read_verilog $work/ctd_shell.v
    link_design ctd_shell
}
source flow/readin/ports.sdc
puts "figures: $view at $corner"

# Write each port's figures
set periods {clk_core 12.8 clk_smp 100.0 clk_apb 40.0}
set stream [open $work/figures_${view}_$corner.tsv w]
foreach {clock inputs outputs} {
    clk_smp {smp_valid smp_i* smp_q*} {}
    clk_core {pt_in* det_ready} {pt_out* det_valid det_data*}
    clk_apb {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}
} {
    set period [dict get $periods $clock]
    foreach port [get_ports $inputs] {
        set setup [expr {$period - [get_property $port slack_max]}]
        set hold [expr {-[get_property $port slack_min]}]
        puts $stream [format "port\t%s\tinput\t%s\t%.4f\t%.4f" [get_full_name $port] $clock $setup $hold]
    }
    foreach port [get_ports -quiet $outputs] {
        set latest [expr {$period - [get_property $port slack_max]}]
        set earliest [get_property $port slack_min]
        puts $stream [format "port\t%s\toutput\t%s\t%.4f\t%.4f" [get_full_name $port] $clock $latest $earliest]
    }
}

# Write the mean clock arrival at the registers, which the port budgets count from
if {$view eq "flat"} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    foreach clock {clk_core clk_smp clk_apb} {
        set mean [mean_clock_arrival $clock]
        puts $stream [format "mean\t%s\t%.4f" $clock $mean]
        puts [format "figures: %s mean arrival %.3f ns" $clock $mean]
    }
}
close $stream
puts "figures: wrote $work/figures_${view}_$corner.tsv"
