name,figure,value
ctd,bench_search_cycles,39196
ctd,bench_transform_cycles,1337
ctd,cell_area_um2,851821
ctd,core_area_um2,6.90891e+06
ctd,die_area_um2,6.9677e+06
ctd,excepted_endpoints,18764
ctd,exceptions,24
ctd,hold_slack_ns,0.018758
ctd,max_delays_ns,39.2
ctd,period_ns,12.8
ctd,power_mw,81.5873
ctd,setup_slack_ns,0.079236
ctd,synth_cells,56709
ctd,timed_endpoints,55485
ctd,wire_length_um,4.7602e+06
ctd_eco,bench_search_cycles,39196
ctd_eco,bench_transform_cycles,1337
ctd_eco,cell_area_um2,844510
ctd_eco,core_area_um2,6.90891e+06
ctd_eco,die_area_um2,6.9677e+06
ctd_eco,excepted_endpoints,18306
ctd_eco,exceptions,24
ctd_eco,hold_slack_ns,0.078068
ctd_eco,max_delays_ns,39.2
ctd_eco,period_ns,12.8
ctd_eco,power_mw,81.3023
ctd_eco,setup_slack_ns,0.367736
ctd_eco,synth_cells,56728
ctd_eco,timed_endpoints,54973
ctd_eco,wire_length_um,4.70284e+06
ctd_eco16,bench_search_cycles,39196
ctd_eco16,bench_transform_cycles,1337
ctd_eco16,cell_area_um2,844510
ctd_eco16,core_area_um2,6.90891e+06
ctd_eco16,die_area_um2,6.9677e+06
ctd_eco16,excepted_endpoints,18306
ctd_eco16,exceptions,24
ctd_eco16,hold_slack_ns,0.078068
ctd_eco16,max_delays_ns,39.2
ctd_eco16,period_ns,12.8
ctd_eco16,power_mw,81.3019
ctd_eco16,setup_slack_ns,0.367736
ctd_eco16,synth_cells,56728
ctd_eco16,timed_endpoints,54973
ctd_eco16,wire_length_um,4.70284e+06
