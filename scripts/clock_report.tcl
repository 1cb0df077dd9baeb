# Core clock insertion delay and skew

read_db $::env(REPORT_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Set the limits after the constraints, which use names of their own at the top level
set latency_cap 3.5
set clock clk_core

# Read the extracted parasitics of a routed layout, estimate a placed one
# A routed layout is timed with the SPEF that the hand-off extracts at the slow corner with the kit's maximum
# rules and via resistances, which are the parasitics that sign-off times the layout with.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set source "parasitics from $::env(REPORT_SPEF)"
} elseif {$routed} {
    error "a routed layout needs its extracted SPEF in REPORT_SPEF"
} else {
    estimate_parasitics -placement
    set source "placement estimates"
}
puts "clock report: $::env(REPORT_DB) at the slow corner, $source"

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

# Compare each SRAM read clock pin with the registers that capture its read data
# The read data leave the macro after the falling edge and are taken at the next rising edge, and no macro arc
# covers the data that the macro's next edge disturbs. A read pin must not come after its capture registers,
# and their lag behind it must stay within LAG_CAP_NS.
set lag_max 0.0
set lag_min 1e9
set lag_misses 0
set lag_cap [expr {[info exists ::env(LAG_CAP_NS)] && $::env(LAG_CAP_NS) ne "" ? $::env(LAG_CAP_NS) : ""}]
foreach entry [lsort -index 0 $macros] {
    lassign $entry pin time
    if {![string match */clk1 $pin]} continue
    set macro [string range $pin 0 [string last / $pin]-1]
    set captures [get_fanout -from [get_pins $macro/dout1*] -endpoints_only -only_cells]
    set times {}
    foreach cell $captures {
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
            lappend times [arrival $clock_pin]
        }
    }
    if {[llength $times] != 32} {
        error "$pin: [llength $times] capture registers found, 32 expected"
    }
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set lag_min [expr {min($lag_min, $first - $time)}]
    set lag_max [expr {max($lag_max, $last - $time)}]
    puts [format "  read pin %-28s %.3f ns, capture registers %.3f to %.3f ns, lag %+.3f to %+.3f ns" \
        $pin $time $first $last [expr {$first - $time}] [expr {$last - $time}]]
    if {$first < $time} {
        puts [format "FAIL read pin %s comes %.3f ns after its earliest capture register" $pin [expr {$time - $first}]]
        incr lag_misses
    }
    if {$lag_cap ne "" && $last - $time > $lag_cap} {
        puts [format "FAIL read pin %s: capture lag %.3f ns is over %.3f ns" $pin [expr {$last - $time}] $lag_cap]
        incr lag_misses
    }
}
puts [format "FIGURE read_capture_lag_min_ns %.3f" $lag_min]
puts [format "FIGURE read_capture_lag_max_ns %.3f" $lag_max]
if {$lag_misses == 0} {
    puts [format "PASS read pins: capture lag %+.3f to %+.3f ns%s" $lag_min $lag_max \
        [expr {$lag_cap eq "" ? ", no lag cap given" : [format ", within 0 and %.3f ns" $lag_cap]}]]
}

# Sort the registers at ports into the pass-through ranks and the detection port registers
proc cell_names {cells} {
    return [lmap cell $cells { get_full_name $cell }]
}
set groups [dict create]
foreach name [cell_names [get_fanout -from [get_ports pt_in*] -endpoints_only -only_cells]] {
    dict set groups $name "pass-through rank"
}
foreach name [cell_names [get_fanin -to [get_ports pt_out*] -startpoints_only -only_cells]] {
    dict set groups $name "pass-through rank"
}
foreach name [concat [cell_names [get_fanout -from [get_ports det_ready] -endpoints_only -only_cells]] \
        [cell_names [get_fanin -to [get_ports {det_valid det_data*}] -startpoints_only -only_cells]]] {
    dict set groups $name "detection port register"
}
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    if {![dict exists $groups [get_full_name $cell]]} {
        dict set groups [get_full_name $cell] "other port register"
    }
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    if {![dict exists $groups [get_full_name $cell]]} {
        dict set groups [get_full_name $cell] "other port register"
    }
}

# Find the latest of each group and the port register farthest from the mean
set port_offset 0.0
set port_count 0
set latest_of [dict create]
foreach entry $registers {
    lassign $entry pin time
    set cell [string range $pin 0 [string last / $pin]-1]
    if {![dict exists $groups $cell]} continue
    set group [dict get $groups $cell]
    set port_offset [expr {max($port_offset, abs($time - $mean))}]
    incr port_count
    if {![dict exists $latest_of $group] || $time > [lindex [dict get $latest_of $group] 1]} {
        dict set latest_of $group [list $pin $time]
    }
}
foreach entry $macros {
    if {![dict exists $latest_of "SRAM clock pin"] || [lindex $entry 1] > [lindex [dict get $latest_of "SRAM clock pin"] 1]} {
        dict set latest_of "SRAM clock pin" $entry
    }
}
foreach group {"pass-through rank" "detection port register" "SRAM clock pin"} {
    if {![dict exists $latest_of $group]} {
        error "no $group found on $clock"
    }
}
puts [format "  %d port registers, the farthest %.3f ns from the mean" $port_count $port_offset]
dict for {group entry} $latest_of {
    puts [format "  latest %-24s %.3f ns (%s)" $group [lindex $entry 1] [lindex $entry 0]]
}
set port_latest 0.0
dict for {group entry} $latest_of {
    if {$group ne "SRAM clock pin"} {
        set port_latest [expr {max($port_latest, [lindex $entry 1])}]
    }
}

puts [format "FIGURE clock_latency_ns %.3f" $mean]
puts [format "FIGURE clock_latency_max_ns %.3f" $latest]
puts [format "FIGURE clock_latency_port_ns %.3f" $port_latest]
puts [format "FIGURE clock_latency_rank_ns %.3f" [lindex [dict get $latest_of "pass-through rank"] 1]]
puts [format "FIGURE clock_latency_detection_ns %.3f" [lindex [dict get $latest_of "detection port register"] 1]]
puts [format "FIGURE clock_latency_macro_ns %.3f" [lindex [dict get $latest_of "SRAM clock pin"] 1]]
puts [format "FIGURE clock_skew_ns %.3f" [expr {$latest - $earliest}]]
puts [format "FIGURE port_skew_ns %.3f" $port_offset]

# Hold the cap at the mean, at every register at a port and at every SRAM clock pin
# The cap exists because the pass-through ranks time against the neighbours' flops, so their own arrival counts,
# not an average. The port budgets count from the mean, so the port registers must also stay near it.
set port_skew_cap 0.5
set checks [list "mean insertion delay" $mean $latency_cap]
dict for {group entry} $latest_of {
    lappend checks "latest $group" [lindex $entry 1] $latency_cap
}
lappend checks "port register offset from the mean" $port_offset $port_skew_cap
set misses 0
foreach {name value cap} $checks {
    if {$value > $cap} {
        puts [format "FAIL %s %.3f ns is over %.1f ns" $name $value $cap]
        incr misses
    } else {
        puts [format "PASS %s %.3f ns is within %.1f ns, %.3f ns to spare" $name $value $cap [expr {$cap - $value}]]
    }
}
if {$misses} {
    error "clock latency over the cap"
}
if {$lag_misses} {
    error "read pins out of order with their capture registers"
}
