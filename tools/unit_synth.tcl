# Unit synthesis for gatesyn

set unit $::env(UNIT)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read the libraries
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Read the unit, with the lane count where it has one
set sources [lsort [glob -nocomplain {*}$::env(RTL_FILES)]]
if {![llength $sources]} {
    error "no RTL found in $::env(RTL_FILES)"
}
set parameters {}
if {$::env(LANES) ne ""} {
    set parameters [list -G LANES=$::env(LANES)]
}
read_slang -top $unit {*}$parameters {*}$sources

# Keep every register under its own name and polarity, as the full synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# The unit has no constraints of its own, so it is built for area
synthesize -stages $out_dir/stages
write_netlist $out_dir/$unit.v
report_design_area > $out_dir/area.rpt
