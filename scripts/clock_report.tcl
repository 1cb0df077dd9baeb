# Core clock insertion delay and skew

read_db $::env(REPORT_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Set the limits after the constraints, which use names of their own at the top level
set latency_cap 3.5
set clock clk_core

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}
puts "clock report: $::env(REPORT_DB) at the slow corner, [expr {$routed ? "extracted" : "placement estimates"}]"

# Read each clock pin's arrival, midway between early and late
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set registers {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match *dlclkp* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend registers [list [get_full_name $pin] [arrival $pin]]
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
            set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
            lappend macros [list [get_full_name $pin] [arrival $pin]]
        }
    }
}
if {![llength $registers]} {
    error "no register is clocked by $clock"
}

# Summarise the registers
set times [lmap entry $registers { lindex $entry 1 }]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set sorted [lsort -real -index 1 $registers]
lassign [lindex $sorted 0] earliest_pin earliest
lassign [lindex $sorted end] latest_pin latest
puts [format "%s: %d registers, mean %.3f ns, earliest %.3f ns (%s), latest %.3f ns (%s), skew %.3f ns" \
    $clock [llength $registers] $mean $earliest $earliest_pin $latest $latest_pin [expr {$latest - $earliest}]]

# Show the macro clock pins against the registers' mean
foreach entry [lsort -index 0 $macros] {
    lassign $entry pin time
    puts [format "  macro %-32s %.3f ns, %+.3f ns from the mean" $pin $time [expr {$time - $mean}]]
}

# Show the registers at ports, whose budgets count from the mean
set port_cells {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
set port_offset 0.0
set port_count 0
set port_latest 0.0
set port_latest_pin ""
foreach entry $registers {
    lassign $entry pin time
    if {[dict exists $port_cells [string range $pin 0 [string last / $pin]-1]]} {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
        if {$time > $port_latest} {
            set port_latest $time
            set port_latest_pin $pin
        }
        incr port_count
    }
}
puts [format "  %d port registers, the farthest %.3f ns from the mean, the latest %.3f ns (%s)" \
    $port_count $port_offset $port_latest $port_latest_pin]

# Find the latest macro clock pin
set macro_latest 0.0
foreach entry $macros {
    set macro_latest [expr {max($macro_latest, [lindex $entry 1])}]
}

puts [format "FIGURE clock_latency_ns %.3f" $mean]
puts [format "FIGURE clock_latency_max_ns %.3f" $latest]
puts [format "FIGURE clock_latency_port_ns %.3f" $port_latest]
puts [format "FIGURE clock_latency_macro_ns %.3f" $macro_latest]
puts [format "FIGURE clock_skew_ns %.3f" [expr {$latest - $earliest}]]
puts [format "FIGURE port_skew_ns %.3f" $port_offset]

# Hold the cap at the port registers, the pass-through ranks among them, and at the mean
# The cap exists because the pass-through ranks time against the neighbours' flops, so their own arrival counts, not an average.
set misses 0
foreach {name value} [list "mean insertion delay" $mean "latest port register" $port_latest] {
    if {$value > $latency_cap} {
        puts [format "FAIL %s %.3f ns is over the cap of %.1f ns" $name $value $latency_cap]
        incr misses
    } else {
        puts [format "PASS %s %.3f ns is within %.1f ns" $name $value $latency_cap]
    }
}
if {$misses} {
    error "clock latency over the cap"
}
