# Register banks of a layout

read_db $::env(REPORT_DB)
source flow/setup.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
puts "register banks: $::env(REPORT_DB)"

# Sort the flops by clock domain
# Clock gates and the SRAMs also count as registers of their clock, so they are left out here.
set domain_of [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {![regexp {__s?df} $master]} continue
        dict lappend domain_of [get_full_name $cell] $clock_name
    }
}

# Drop the escapes that the database keeps in names (code_q\[3\]), which the timer leaves out
proc plain_name {inst} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
}

# Trace a clock pin back through tree buffers to a clock gate or a port
proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
        }
        if {[llength [$net getBTerms]]} {
            return free
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            return [plain_name $inst]
        }
        if {![regexp {__(clk)?(buf|inv)} $master]} {
            error "clock net [$net getName] is driven by [$inst getName] ($master)"
        }
        set iterm [$inst findITerm A]
    }
}

# Group the flops into banks by name
# A flop is named after its RTL variable, its bit in brackets and the synthesis suffix
# (u_bbank0.rd_addr_q[3]$_DFF_P_). A one-bit variable has no bit index.
set banks [dict create]
set flops 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {__s?df} $master]} continue
    incr flops
    if {![regsub {\$_S?DFF[A-Z]*_[A-Z0-9]+_$} $name {} variable]} {
        error "flop $name ($master) carries no synthesis suffix"
    }
    set bit -
    regexp {^(.*)\[([0-9]+)\]$} $variable -> variable bit
    if {![dict exists $domain_of $name]} {
        error "flop $name is on no clock of the constraints"
    }
    set clocks [dict get $domain_of $name]
    if {[llength $clocks] != 1} {
        error "flop $name is on the clocks $clocks"
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        error "flop $name ($master) has no CLK pin"
    }
    dict lappend banks $variable [list $bit [lindex $clocks 0] [clock_source $clock_pin]]
}
if {$flops == 0 || $flops != [dict size $domain_of]} {
    error "$flops flops in the database, [dict size $domain_of] found on the clocks"
}

# Write bits as ranges from the top down (31:0, or 33:15,3)
proc bit_ranges {bits} {
    set ranges {}
    set bits [lsort -integer -decreasing -unique $bits]
    set high [lindex $bits 0]
    set low $high
    foreach bit [lrange $bits 1 end] {
        if {$bit == $low - 1} {
            set low $bit
            continue
        }
        lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
        set high $bit
        set low $bit
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    return [join $ranges ,]
}

# Write the table, one bank a line
set table [open $::env(BANK_TABLE) w]
puts $table "bank\twidth\tbits\tclock\tgate"
set total 0
set gated 0
dict for {variable members} [lsort -stride 2 -index 0 $banks] {
    set bits [lsort -unique [lmap member $members { lindex $member 0 }]]
    set clocks [lsort -unique [lmap member $members { lindex $member 1 }]]
    set gates [lsort -unique [lmap member $members { lindex $member 2 }]]
    if {[llength $clocks] != 1} {
        error "bank $variable has bits on the clocks $clocks"
    }
    if {[llength $bits] != [llength $members] || ("-" in $bits && [llength $bits] != 1)} {
        error "bank $variable has bits named twice or both with and without an index"
    }
    set width [llength $members]
    puts $table [join [list $variable $width [expr {$bits eq "-" ? "-" : [bit_ranges $bits]}] $clocks \
        [join $gates ,]] "\t"]
    incr total $width
    if {"free" ni $gates} {
        incr gated $width
    }
}
close $table
puts "register banks: [dict size $banks] banks of $total bits, $gated behind clock gates, in $::env(BANK_TABLE)"

# List the SRAMs with the clock of each
set table [open $::env(MACRO_TABLE) w]
puts $table "macro\tcell\tclock"
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "SRAM [$inst getName] is on the clocks [join $clocks {, }]"
    }
    puts $table [join [list [plain_name $inst] [[$inst getMaster] getName] $clocks] "\t"]
    incr macros
}
close $table
if {$macros == 0} {
    error "no SRAM in $::env(REPORT_DB)"
}
puts "register banks: $macros SRAMs in $::env(MACRO_TABLE)"
