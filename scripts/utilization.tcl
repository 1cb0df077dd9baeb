# Placed utilization

set utilization_target 45.0

read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Sum cells, taps and macros, leaving out fill and decap
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0.0
set macros 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap)_} [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    # The spare groups count like any other cell, and are also summed on their own
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
    }
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
if {$core_area == 0.0 || $cells == 0.0} {
    error "$::env(REPORT_DB) has no core or no cells"
}

set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "utilization: %.0f um2 of cells and taps and %.0f um2 of macros in a core of %.0f um2" $cells $macros $core_area]
puts [format "FIGURE spare_cells %d" $spare_cells]
puts [format "FIGURE spare_area_um2 %.1f" $spare_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]
puts [format "FIGURE utilization_margin_um2 %.0f" [expr {$utilization_target / 100.0 * $core_area - $cells - $macros}]]
if {$utilization > $utilization_target} {
    puts [format "FAIL utilization %.2f%% is over the %.0f%% target" $utilization $utilization_target]
    error "utilization over the target"
}
puts [format "PASS utilization %.2f%% is within the %.0f%% target" $utilization $utilization_target]
