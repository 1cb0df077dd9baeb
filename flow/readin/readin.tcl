# ctd read-in test top

set corner $::env(READIN_CORNER)
set work $::env(READIN_WORK)
set results [open $work/readin_$corner.tsv w]

# Read the kit and the block's views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(READIN_LEF)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(HANDOFF_DIR)/ctd_$corner.lib
read_verilog $work/ctd_readin.v
link_design ctd_readin

# Set wire parasitics, and give each cut the kit's resistance, which the extraction rules lack
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set block [ord::get_db_block]
set instance [$block findInst u_ctd]
set master [$instance getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "readin: $corner, block [$master getName] $width x $height um from $::env(READIN_LEF)"

# Size the die around the block
# The margins are whole sites and rows, so that the tracks and rows in them line up with the block's own.
# initialize_floorplan refuses a corner below 0, so the die and its rows are made in the database, which keeps
# the block at the origin as the chip's coordinates will have it.
set margin_x 55.2
set margin_y 54.4
set die [lmap value [list -$margin_x -$margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]] {
    ord::microns_to_dbu $value
}]
$block setDieArea [odb::new_Rect {*}$die]
$block setCoreArea [odb::new_Rect {*}$die]
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite unithd]] ne "NULL"} break
}
set sites [expr {([lindex $die 2] - [lindex $die 0]) / [$site getWidth]}]
set rows [expr {([lindex $die 3] - [lindex $die 1]) / [$site getHeight]}]
for {set row 0} {$row < $rows} {incr row} {
    odb::dbRow_create $block ROW_$row $site [lindex $die 0] [expr {[lindex $die 1] + $row * [$site getHeight]}] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $sites [$site getWidth]
}
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Place the block at the origin
$instance setOrient R0
$instance setLocation 0 0
$instance setPlacementStatus FIRM

# Keep cells a halo away from the block
# A cell's rails and wells reach past its outline, and the block obstructs both wells and li1 to met4 up to its edge.
set halo 5.0
odb::dbBlockage_create $block {*}[lmap value [list -$halo -$halo [expr {$width + $halo}] [expr {$height + $halo}]] {
    ord::microns_to_dbu $value
}]

# Find the side of each block pin
proc pin_box {iterm} {
    set box [$iterm getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
proc pin_side {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0.001} {
        return west
    } elseif {$x1 >= $::width - 0.001} {
        return east
    } elseif {$y1 >= $::height - 0.001} {
        return north
    }
    return south
}

# Read the sampled ports
set samples {}
set stream [open $work/samples.tsv]
foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line "\t"] name direction clock side stem
    dict set samples $name [list $direction $clock $side $stem]
}
close $stream

# Put each top port on the die edge in line with its block pin
set used {west {} east {} north {}}
set pin_sides {}
foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$block findBTerm $name] eq "NULL"} continue
    set box [pin_box $iterm]
    lassign $box x0 y0 x1 y1
    set side [pin_side $box]
    set size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    switch $side {
        west { set location [list -$margin_x [expr {($y0 + $y1) / 2}]]; set layer met3 }
        east { set location [list [expr {$width + $margin_x}] [expr {($y0 + $y1) / 2}]]; set layer met3 }
        north { set location [list [expr {($x0 + $x1) / 2}] [expr {$height + $margin_y}]]; set layer met2 }
        default { error "block pin $name is on the $side edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set used $side [expr {[lindex $location [expr {$side eq "north" ? 0 : 1}]]}] 1
    dict set pin_sides $name [list $side $location $layer $size]
}

# Put the neighbours' clock ports beside their first sampled pin, clear of the other ports
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^neighbour_(clk_\w+)_(west|east|north)$} $name -> clock side]} continue
    set first ""
    dict for {sample values} $samples {
        if {[lindex $values 1] eq $clock && [lindex $values 2] eq $side && [dict exists $pin_sides $sample]} {
            set first $sample
            break
        }
    }
    if {$first eq ""} {
        puts "readin: no pin of the block takes the $clock samples on the $side side"
        continue
    }
    lassign [dict get $pin_sides $first] - location layer size
    set along [expr {$side eq "north" ? 0 : 1}]
    set position [lindex $location $along]
    set taken [dict keys [dict get $used $side]]
    for {set step 1} {$step < 200} {incr step} {
        set candidate [expr {$position + 1.38 * $step}]
        if {[tcl::mathop::+ {*}[lmap other $taken { expr {abs($other - $candidate) < 1.0} }]] == 0} break
    }
    lset location $along $candidate
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set used $side $candidate 1
}

# Put the kit cells between each sampled pin and its port
foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $samples $name]} continue
    lassign [dict get $samples $name] direction clock side stem
    lassign [pin_box $iterm] x0 y0 x1 y1
    set cells [expr {$direction eq "input" ? "neighbour_drive_$stem neighbour_launch_$stem" \
        : "neighbour_receive_$stem neighbour_capture_$stem"}]
    set distance 6.0
    foreach cell $cells {
        set placed [$block findInst $cell]
        set cell_width [ord::dbu_to_microns [[$placed getMaster] getWidth]]
        switch $side {
            west { set x [expr {-$distance - $cell_width}]; set y $y0 }
            east { set x [expr {$width + $distance}]; set y $y0 }
            north { set x $x0; set y [expr {$height + $distance}] }
        }
        $placed setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $placed setPlacementStatus PLACED
        set distance [expr {$distance + $cell_width + 6.0}]
    }
}
detailed_placement
check_placement -verbose

# Lay the chip's met5 rails and join the supplies to them
source $::env(READIN_RAILS)
puts "readin: met5 rails $rail_width um wide at a pitch of $rail_pitch um, VPWR at $vpwr_centre um, VGND at $vgnd_centre um"
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

# Draw each net's rails across the block, each one a pin of the test top
# The rails go into the database directly. pdngen drops straps that meet none of its own shapes, and these
# meet only the block's pins.
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VPWR VGND} centre [list $vpwr_centre $vgnd_centre] use {POWER GROUND} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType $use
    $port setIoType INOUT
    for {set y $centre} {$y + $rail_width / 2 <= $height} {set y [expr {$y + $rail_pitch}]} {
        set box [list [lindex $die 0] [ord::microns_to_dbu [expr {$y - $rail_width / 2}]] \
            [lindex $die 2] [ord::microns_to_dbu [expr {$y + $rail_width / 2}]]]
        odb::dbSBox_create $swire $met5 {*}$box STRIPE
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $met5 {*}$box
        $pin setPlacementStatus FIRM
    }
}

# Count the block's rails under a chip rail of each net
proc met5_boxes {shapes} {
    set boxes {}
    foreach shape $shapes {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}
proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} {
            return 1
        }
    }
    return 0
}
set rails {}
foreach net_name {VPWR VGND} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        lappend boxes {*}[met5_boxes [$swire getWires]]
    }
    dict set rails $net_name $boxes
}
lassign [$instance getLocation] origin_x origin_y
foreach net_name {VPWR VGND} other {VGND VPWR} {
    set iterm [$instance findITerm $net_name]
    set pins {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [met5_boxes [$mpin getGeometry]] {
            lassign $box x0 y0 x1 y1
            lappend pins [list [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
        }
    }
    set landed [tcl::mathop::+ 0 {*}[lmap pin $pins { overlaps $pin [dict get $rails $net_name] }]]
    set crossed [tcl::mathop::+ 0 {*}[lmap pin $pins { overlaps $pin [dict get $rails $other] }]]
    set joined [expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name}]
    puts "readin: $net_name: $landed of [llength $pins] block rails under a chip rail, $crossed under a rail of $other"
    puts $results "supply\t$net_name\t[llength $pins]\t$landed\t$crossed\t$joined"
}

# Check that the rails and the block form one grid for each net
# The kit cells have no rails of their own here, so the grid is checked as at the floorplan.
foreach net_name {VPWR VGND} {
    set status [expr {[catch {check_power_grid -net $net_name -floorplanning} message] ? "fail" : "pass"}]
    puts "readin: power grid of $net_name: $status $message"
    puts $results "grid\t$net_name\t$status"
}

# Record each block port's net
foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $results "pin\t[[$iterm getMTerm] getName]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
flush $results

# Route the signal nets on met1 to met4
set_routing_layers -signal met1-met4
global_route
detailed_route -output_drc $work/readin_${corner}_drc.rpt
set stream [open $work/readin_${corner}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts $results "violations\t$violations"

# Record the wiring of each block port
foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $results "wired\t[[$iterm getMTerm] getName]\t[expr {$net ne "NULL" && [$net getWire] ne "NULL"}]"
}

# Time the test top with the chip-side budgets
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $work/readin_$corner.spef
read_spef $work/readin_$corner.spef
set stream [open $work/figures_flat_$corner.tsv]
foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line "\t"] kind clock value
    if {$kind eq "mean"} {
        set readin_balance($clock) $value
    }
}
close $stream
read_sdc flow/readin/top.sdc
set periods {clk_core 12.8 clk_smp 100.0 clk_apb 40.0}
dict for {name values} $samples {
    lassign $values direction clock side stem
    set pin [get_pins "u_ctd/$name"]
    set period [dict get $periods $clock]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$direction eq "input"} {
        set share [expr {$arrival - $readin_balance($clock)}]
    } else {
        set share [expr {$period + $readin_balance($clock) - ($arrival + $setup)}]
    }
    puts [format "readin: %-15s %-6s %-8s setup %+.3f hold %+.3f ns, chip side %.3f ns" $name $direction $clock $setup $hold $share]
    puts $results [format "path\t%s\t%s\t%s\t%.1f\t%.4f\t%.4f\t%.4f" $name $direction $clock $period $setup $hold $share]
}
report_checks -through [get_pins u_ctd/pt_in[0]] -format full_clock_expanded
report_checks -through [get_pins u_ctd/pt_out[0]] -format full_clock_expanded

close $results
write_def $work/readin_$corner.def
puts "readin: done"
