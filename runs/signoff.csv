name,figure,value
ctd,bench_search_cycles,39196
ctd,bench_transform_cycles,1337
ctd,cell_area_um2,844510
ctd,core_area_um2,6.90891e+06
ctd,die_area_um2,6.9677e+06
ctd,excepted_endpoints,18300
ctd,exceptions,24
ctd,hold_slack_ns,0.077647
ctd,max_delays_ns,39.2
ctd,period_ns,12.8
ctd,power_mw,81.2983
ctd,setup_slack_ns,0.400753
ctd,synth_cells,56584
ctd,timed_endpoints,54965
ctd,wire_length_um,4.6954e+06
