name,figure,value
bbv_sector,bench_cycles_per_map,72
bbv_sector,bench_latency_cycles,30
bbv_sector,bench_mbist_cycles,5154
bbv_sector,cell_area_um2,204403
bbv_sector,core_area_um2,696555
bbv_sector,die_area_um2,712362
bbv_sector,excepted_endpoints,0
bbv_sector,exceptions,1
bbv_sector,hold_slack_ns,0.04924
bbv_sector,period_ns,7.5
bbv_sector,power_mw,19.0481
bbv_sector,setup_slack_ns,0.130445
bbv_sector,synth_cells,8751
bbv_sector,timed_endpoints,12144
bbv_sector,wire_length_um,688376
