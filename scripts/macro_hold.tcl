# SRAM input hold at the fast corner

read_db $::env(REPORT_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(REPORT_SPEF)
puts "SRAM hold report: $::env(REPORT_DB) at the fast corner with $::env(REPORT_SPEF)"

# Report the worst hold slack of each SRAM's input pin groups
set worst 1e9
set groups 0
foreach macro [lsort [lmap cell [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] { get_full_name $cell }]] {
    foreach group {csb0 addr0 din0 csb1 addr1} {
        set pins [get_pins -quiet $macro/$group*]
        if {![llength $pins]} {
            error "$macro has no pin $group"
        }
        set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
        if {![llength $paths]} {
            error "no hold path ends at $macro/$group"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "  %-22s %-6s hold slack %+.3f ns" $macro $group $slack]
        set worst [expr {min($worst, $slack)}]
        incr groups
    }
}
if {$groups != 40} {
    error "$groups SRAM pin groups found, 40 expected"
}
puts [format "FIGURE macro_hold_ff_ns %.3f" $worst]
if {$worst < 0.0} {
    puts [format "FAIL SRAM input hold %.3f ns at ff" $worst]
    error "SRAM input hold missed"
}
puts [format "PASS SRAM input hold %+.3f ns at ff, estimate on the SRAM's typical view" $worst]
