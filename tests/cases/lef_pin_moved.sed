# Move det_ready by one met2 pitch (0.46 um) along the north edge of the LEF abstract
/^  PIN det_ready$/,/^  END det_ready$/s/RECT  2388.48 2164.63 2388.62 2165.12 ;/RECT  2388.94 2164.63 2389.08 2165.12 ;/
