name,figure,value
bbv_sector,bench_cycles_per_map,72
bbv_sector,bench_latency_cycles,30
bbv_sector,bench_mbist_cycles,5154
bbv_sector,cell_area_um2,203481
bbv_sector,core_area_um2,696555
bbv_sector,die_area_um2,712362
bbv_sector,excepted_endpoints,0
bbv_sector,exceptions,1
bbv_sector,hold_slack_ns,0.051936
bbv_sector,period_ns,7.5
bbv_sector,power_mw,18.991
bbv_sector,setup_slack_ns,0.04052
bbv_sector,synth_cells,8700
bbv_sector,timed_endpoints,12144
bbv_sector,wire_length_um,685749
bbv_top,bench_cycles_per_map,72
bbv_top,bench_latency_cycles,30
bbv_top,bench_mbist_cycles,5154
bbv_top,cell_area_um2,699569
bbv_top,core_area_um2,5.01084e+06
bbv_top,die_area_um2,5.05414e+06
bbv_top,excepted_endpoints,2744
bbv_top,exceptions,8
bbv_top,hold_slack_ns,0.052292
bbv_top,max_delays_ns,22.5
bbv_top,period_ns,7.5
bbv_top,power_mw,120.69
bbv_top,setup_slack_ns,-0.213114
bbv_top,synth_cells,47829
bbv_top,timed_endpoints,28688
bbv_top,wire_length_um,5.13832e+06
