# Scan chains of the ECO layout

read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
source eco/chains.tcl
set faults {}

# Read the release's chain record and the used spare flop
set stream [open $::env(RELEASE_CHAINS)]
set header [gets $stream]
set release [dict create]
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set release [lindex $fields 0] $fields
}
close $stream
set stream [open $::env(FLOW_DIR)/eco_used.tsv]
set flag_flop {}
foreach line [lrange [split [string trim [read $stream]] "\n"] 1 end] {
    lassign [split $line "\t"] name role
    if {$role eq "flop0" || $role eq "flop1"} {
        lappend flag_flop $name
    }
}
close $stream
if {[llength $flag_flop] != 1} {
    error "chain check: [llength $flag_flop] used spare flops in the ECO record, 1 expected"
}
set flag_flop [$block findInst [lindex $flag_flop 0]]

# Put the flag flop at the end of its chain, to see the check fail
if {[info exists ::env(CHAIN_FAULT)]} {
    set chains [trace_chains $block]
    dict for {index chain} $chains {
        if {$flag_flop in [dict get $chain flops]} {
            set last [lindex [dict get $chain flops] end]
        }
    }
    set before [[$flag_flop findITerm SCD] getNet]
    set after [[$flag_flop findITerm Q] getNet]
    set follower [lindex [next_flops $after] 0]
    [$follower findITerm SCD] disconnect
    [$follower findITerm SCD] connect $before
    set tail [[$last findITerm Q] getNet]
    [$flag_flop findITerm SCD] disconnect
    [$flag_flop findITerm SCD] connect $tail
    # Hand the chain's output over to the flag flop
    foreach bterm [$tail getBTerms] {
        $bterm disconnect
        $bterm connect $after
    }
    foreach iterm [$tail getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isOutputSignal] && [regexp {__(buf_|bufbuf_|dlygate)} $master] && [llength [next_ports [[[$iterm getInst] findITerm X] getNet]]]} {
            $iterm disconnect
            $iterm connect $after
        }
    }
    puts "chain check: flag flop [$flag_flop getName] moved to the end of its chain, after [$last getName]"
}

# Trace the chains and compare them with the release's
set chains [trace_chains $block]
set long 0
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set length [llength $flops]
    if {"scan_out\[$index\]" ni [dict get $chain ports]} {
        lappend faults "chain $index ends after $length flops without reaching scan_out\[$index\]"
    }
    if {![dict exists $release $index]} {
        lappend faults "chain $index is not in the release's record"
        continue
    }
    set released [lindex [dict get $release $index] 2]
    if {$flag_flop in $flops} {
        set position [lsearch $flops $flag_flop]
        set flag_chain $index
        if {$index ni {0 1 3 4 5}} {
            lappend faults "the flag flop is in chain $index, not in chain 0, 1, 3, 4 or 5"
        }
        if {$position == 0 || $position == $length - 1} {
            lappend faults "the flag flop is at an end of chain $index"
        } else {
            set before [lindex $flops [expr {$position - 1}]]
            set after [lindex $flops [expr {$position + 1}]]
            if {[[$before findITerm CLK] getNet] ne [[$after findITerm CLK] getNet]} {
                lappend faults "the flag flop's neighbours [$before getName] and [$after getName] are on two clock nets"
            }
        }
        if {$length != $released + 1} {
            lappend faults "chain $index holds $length flops, $released + 1 expected"
        }
    } elseif {$length != $released} {
        lappend faults "chain $index holds $length flops, $released in release 1.4"
    }
    if {$index < 6 && $length == 1848} {
        incr long
    }
    puts "chain check: chain $index holds $length flops"
}
if {![info exists flag_chain]} {
    lappend faults "the flag flop [$flag_flop getName] is in no chain"
}
if {$long != 2} {
    lappend faults "$long core chains of 1,848 flops, 2 expected"
}

# Count the spare flops set aside: clock pin on a tie net, in no chain
set stitched [dict create]
dict for {index chain} $chains {
    foreach flop [dict get $chain flops] {
        dict set stitched [$flop getName] 1
    }
}
set set_aside 0
set left {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $stitched [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set tied 0
    if {$clock ne "NULL" && [$clock getFirstOutput] ne "NULL"} {
        set tied [string match *__conb_1 [[[[$clock getFirstOutput] getInst] getMaster] getName]]
    }
    if {[string match spare_* [$inst getName]] && $tied} {
        incr set_aside
    } else {
        lappend left [$inst getName]
    }
}
if {$set_aside != 79} {
    lappend faults "$set_aside spare flops set aside, 79 expected"
}
if {[llength $left]} {
    lappend faults "[llength $left] scan flops in no chain, the first [lindex $left 0]"
}
puts "chain check: $long core chains of 1,848 flops, $set_aside spare flops set aside, flag flop in chain $flag_chain"

if {[llength $faults]} {
    foreach fault $faults {
        puts "chain check: FAIL $fault"
    }
    exit 1
}

# Write the chain record of the ECO layout for the scan shift simulation
set stream [open $::env(FLOW_DIR)/scan_chains.tsv w]
puts $stream $header
dict for {index fields} $release {
    set length [llength [dict get $chains $index flops]]
    puts $stream [join [lreplace $fields 2 2 $length] "\t"]
}
close $stream
puts "chain check: PASS, record in $::env(FLOW_DIR)/scan_chains.tsv"
