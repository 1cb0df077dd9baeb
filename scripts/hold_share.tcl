# Hold-fixing share of cell area

set share_cap 8.0
set hold_prefix hold
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1

read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Sum the standard cells, leaving out macros, fill, decap and taps
set total 0.0
set hold 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[$master getName] eq $delay_cell || [string match $hold_prefix* [$inst getName]]} {
        set hold [expr {$hold + $area}]
        incr hold_count
    }
}
if {$total == 0.0} {
    error "$::env(REPORT_DB) holds no standard cells"
}

set share [expr {100.0 * $hold / $total}]
puts [format "hold share: %d cells of %.0f um2 among %.0f um2 of standard cells" $hold_count $hold $total]
puts [format "FIGURE hold_buffer_pct %.2f" $share]
if {$share >= $share_cap} {
    puts [format "FAIL hold-fixing cells take %.2f%% of cell area, over %.0f%%" $share $share_cap]
    error "hold share over the cap"
}
puts [format "PASS hold-fixing cells take %.2f%% of cell area, under %.0f%%" $share $share_cap]
