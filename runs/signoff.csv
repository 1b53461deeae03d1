name,figure,value
mlse_lane,bench_decisions_per_kcycle,9705
mlse_lane,bench_latency_cycles,91
mlse_lane,cell_area_um2,8678.88
mlse_lane,core_area_um2,13945.5
mlse_lane,die_area_um2,14432.3
mlse_lane,excepted_endpoints,170
mlse_lane,exceptions,12
mlse_lane,hold_slack_ns,0.009112
mlse_lane,max_delays_ns,1.411
mlse_lane,period_ns,0.941176
mlse_lane,power_mw,21.6408
mlse_lane,setup_slack_ns,0.023179
mlse_lane,synth_cells,40325
mlse_lane,timed_endpoints,51959
mlse_lane,wire_length_um,371404
mlse_top,bench_decisions_per_kcycle,9705
mlse_top,bench_latency_cycles,91
mlse_top,cell_area_um2,1810.94
mlse_top,core_area_um2,140245
mlse_top,die_area_um2,141031
mlse_top,excepted_endpoints,148
mlse_top,exceptions,12
mlse_top,hold_slack_ns,0.013442
mlse_top,max_delays_ns,1.411
mlse_top,period_ns,0.941176
mlse_top,power_mw,213.829
mlse_top,setup_slack_ns,0.060888
mlse_top,synth_cells,9052
mlse_top,timed_endpoints,11886
mlse_top,wire_length_um,196361
