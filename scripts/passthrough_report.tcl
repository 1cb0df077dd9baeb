# Pass-through slack by segment

read_db $::env(REPORT_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Read the routed layout's extracted parasitics at this corner
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "$::env(REPORT_DB) is not routed"
}
read_spef $::env(REPORT_SPEF)
set check [expr {$::env(REPORT_CHECK) eq "hold" ? "min" : "max"}]
set corner_name [expr {$check eq "min" ? "fast" : "slow"}]
puts "pass-through report: $::env(REPORT_DB), $::env(REPORT_CHECK) at the $corner_name corner with $::env(REPORT_SPEF)"

# Find the two ranks
set rank1 [get_cells -quiet u_pt.rank1_q*]
set rank2 [get_cells -quiet u_pt.rank2_q*]
set inputs [get_ports -quiet pt_in*]
set outputs [get_ports -quiet pt_out*]
set rank1_data [get_pins -quiet -of_objects $rank1 -filter "name == D"]
set rank2_data [get_pins -quiet -of_objects $rank2 -filter "name == D"]
foreach {name group} [list "rank 1" $rank1_data "rank 2" $rank2_data pt_in $inputs pt_out $outputs] {
    if {[llength $group] != 80} {
        error "$name has [llength $group] bits, not 80"
    }
}

# Report the worst setup slack of one segment at the slow corner
proc segment {label from to} {
    global check
    with_output_to_variable text {
        report_checks -path_delay $check -from $from -to $to -format end -group_path_count 100000 -endpoint_path_count 1
    }
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {[llength $slacks] != 80} {
        error "$label: [llength $slacks] of 80 paths are timed"
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    with_output_to_variable path {
        report_checks -path_delay $check -from $from -to $to -format full_clock_expanded -digits 3
    }
    puts $path
    return $worst
}

set failed 0
foreach {label key from to} [list \
    "pt_in to rank 1" in $inputs $rank1_data \
    "rank 1 to rank 2" middle $rank1 $rank2_data \
    "rank 2 to pt_out" out $rank2 $outputs] {
    set worst [segment $label $from $to]
    puts [format "pass-through %-18s worst %s slack %.3f ns" $label $::env(REPORT_CHECK) $worst]
    puts [format "FIGURE passthrough_%s_%s_slack_ns %.3f" $key $::env(REPORT_CHECK) $worst]
    if {$worst < 0} {
        puts "FAIL pass-through $label misses $::env(REPORT_CHECK)"
        incr failed
    }
}
if {$failed} {
    error "$failed pass-through segments miss $::env(REPORT_CHECK)"
}
puts "PASS every pass-through segment meets $::env(REPORT_CHECK) at the $corner_name corner"
