# Scan chain tracing through buffers and inverter pairs

# List the flops whose scan input a net reaches in true polarity
proc next_flops {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {!$inverted} {
                lappend found $inst
            }
        } elseif {[regexp {__(buf_|bufbuf_|clkbuf_|dlygate|dlymetal)} $master]} {
            set buffered [[$inst findITerm X] getNet]
            if {$buffered ne "NULL"} {
                lappend found {*}[next_flops $buffered $inverted]
            }
        } elseif {[regexp {__(inv_|clkinv_)} $master]} {
            set buffered [[$inst findITerm Y] getNet]
            if {$buffered ne "NULL"} {
                lappend found {*}[next_flops $buffered [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# List the ports that a net reaches in true polarity
proc next_ports {net {inverted 0}} {
    set found {}
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf_|bufbuf_|clkbuf_|dlygate|dlymetal)} $master]} {
            set buffered [[$inst findITerm X] getNet]
            if {$buffered ne "NULL"} {
                lappend found {*}[next_ports $buffered $inverted]
            }
        } elseif {[regexp {__(inv_|clkinv_)} $master]} {
            set buffered [[$inst findITerm Y] getNet]
            if {$buffered ne "NULL"} {
                lappend found {*}[next_ports $buffered [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# Follow each chain from its scan input to the first net that reaches no single flop
# Returns a dict: index -> {flops, ports reached by the last flop}.
proc trace_chains {block} {
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set chain {}
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set following [next_flops $net]
            if {[llength $following] != 1 || [lindex $following 0] in $chain} {
                break
            }
            set flop [lindex $following 0]
            lappend chain $flop
            set output [$flop findITerm Q]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                set net "NULL"
                break
            }
            set net [$output getNet]
        }
        dict set chains $index flops $chain
        dict set chains $index ports [expr {$net eq "NULL" ? {} : [next_ports $net]}]
    }
    return $chains
}
