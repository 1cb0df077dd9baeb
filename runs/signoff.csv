name,figure,value
ctd,bench_search_cycles,56538
ctd,bench_transform_cycles,1849
ctd,cell_area_um2,834360
ctd,core_area_um2,6.90891e+06
ctd,die_area_um2,6.9677e+06
ctd,excepted_endpoints,18054
ctd,exceptions,24
ctd,hold_slack_ns,0.076673
ctd,max_delays_ns,39.2
ctd,period_ns,12.8
ctd,power_mw,115.659
ctd,setup_slack_ns,0.914973
ctd,synth_cells,57416
ctd,timed_endpoints,56557
ctd,wire_length_um,4.58706e+06
