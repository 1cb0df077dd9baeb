name,figure,value
ctd,bench_search_cycles,39196
ctd,bench_transform_cycles,1337
ctd,cell_area_um2,834666
ctd,core_area_um2,6.90891e+06
ctd,die_area_um2,6.9677e+06
ctd,excepted_endpoints,18388
ctd,exceptions,24
ctd,hold_slack_ns,0.074207
ctd,max_delays_ns,39.2
ctd,period_ns,12.8
ctd,power_mw,81.1849
ctd,setup_slack_ns,0.438654
ctd,synth_cells,56584
ctd,timed_endpoints,54991
ctd,wire_length_um,4.72025e+06
