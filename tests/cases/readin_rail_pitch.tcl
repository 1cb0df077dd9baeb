# Chip rails at 50 um, off the block's pitch
source flow/readin/rails.tcl
set rail_pitch 50.0
