# Chip met5 rails over ctd

# Centres are above the block's south edge, and each net repeats at the pitch.
set rail_width 3.2
set rail_pitch 54.4
set vpwr_centre 17.44
set vgnd_centre 44.64
