# Faults that the spare checks must reject
#
# SPARE_FAULT=moved: one spare moved by a site; the spare check (flow/spares_check.tcl) must stop.
# SPARE_FAULT=clock: one spare flop's clock pin joined to clk_core's net; the scan stitch (flow/scan_stitch.tcl) must
# stop, since only flops on a tie net are set aside and two a group are expected.
# SPARE_FAULT=unclocked: a design flop's clock pin on a spare tie net; the check of unclocked registers
# (flow/timing_setup_check.tcl) must name it.
# REPORT_DB names the database, which is read and never written. The stitch writes nothing before its check, and
# its chain record would go to FAULT_DIR.

read_db $::env(REPORT_DB)
source flow/setup.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)
set flop [$block findInst spare_g00_flop0]
set inverter [$block findInst spare_g00_inv0]
if {$flop eq "NULL" || $inverter eq "NULL"} {
    error "spare faults: spare group spare_g00 is missing from $::env(REPORT_DB)"
}

if {$fault eq "moved"} {
    # The check passes first on the database as it stands
    source flow/spares_check.tcl
    lassign [$inverter getLocation] x y
    $inverter setPlacementStatus PLACED
    $inverter setLocation [expr {$x + 460}] $y
    $inverter setPlacementStatus FIRM
    set expected "moved from"
    set failed [catch {check_spares} message]
} elseif {$fault eq "clock"} {
    set clock_net [[$block findBTerm clk_core] getNet]
    # The tie net is don't-touch, which bars the edit until it is lifted
    [$block findNet spare_g00_lo] setDoNotTouch 0
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock_net
    set ::env(FLOW_DIR) $::env(FAULT_DIR)
    set expected "spare flops with a tied clock set aside"
    set failed [catch {source flow/scan_stitch.tcl} message]
} elseif {$fault eq "unclocked"} {
    # A design flop with its clock pin on a spare tie net: the setup check must name it
    set victim ""
    foreach inst [$block getInsts] {
        if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set victim $inst
            break
        }
    }
    [$block findNet spare_g00_lo] setDoNotTouch 0
    [$victim findITerm CLK] disconnect
    [$victim findITerm CLK] connect [$block findNet spare_g00_lo]
    source flow/timing_setup_check.tcl
    set failures [check_timing_setup $::env(FAULT_DIR)/unclocked_setup.rpt]
    set expected [string map {\\ ""} "[$victim getName]/CLK"]
    set failed [llength $failures]
    set message [join $failures "; "]
} else {
    error "spare faults: unknown SPARE_FAULT $fault"
}
puts "spare fault $fault: [expr {$failed ? "stopped: $message" : "not stopped"}]"
if {!$failed || [string first $expected $message] < 0} {
    error "spare fault $fault: the check did not stop with '$expected'"
}
puts "PASS spare fault $fault is rejected"
