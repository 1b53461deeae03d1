name,figure,value
mlse_lane,bench_decisions_per_kcycle,9705
mlse_lane,bench_latency_cycles,91
mlse_lane,cell_area_um2,8765.12
mlse_lane,core_area_um2,13945.5
mlse_lane,die_area_um2,14432.3
mlse_lane,excepted_endpoints,170
mlse_lane,exceptions,12
mlse_lane,hold_slack_ns,0.009186
mlse_lane,max_delays_ns,1.411
mlse_lane,period_ns,0.941176
mlse_lane,power_mw,17.0742
mlse_lane,setup_slack_ns,0.021415
mlse_lane,synth_cells,40766
mlse_lane,timed_endpoints,52453
mlse_lane,wire_length_um,371232
mlse_lane_eco,bench_decisions_per_kcycle,9705
mlse_lane_eco,bench_latency_cycles,91
mlse_lane_eco,cell_area_um2,8765.12
mlse_lane_eco,core_area_um2,13945.5
mlse_lane_eco,die_area_um2,14432.3
mlse_lane_eco,excepted_endpoints,170
mlse_lane_eco,exceptions,12
mlse_lane_eco,hold_slack_ns,0.009186
mlse_lane_eco,max_delays_ns,1.411
mlse_lane_eco,period_ns,0.941176
mlse_lane_eco,power_mw,17.0753
mlse_lane_eco,setup_slack_ns,0.020247
mlse_lane_eco,synth_cells,40834
mlse_lane_eco,timed_endpoints,52455
mlse_lane_eco,wire_length_um,371423
mlse_top,bench_decisions_per_kcycle,9705
mlse_top,bench_latency_cycles,91
mlse_top,cell_area_um2,1851.44
mlse_top,core_area_um2,140245
mlse_top,die_area_um2,141031
mlse_top,excepted_endpoints,140
mlse_top,exceptions,12
mlse_top,hold_slack_ns,0.015107
mlse_top,max_delays_ns,1.411
mlse_top,period_ns,0.941176
mlse_top,power_mw,177.436
mlse_top,setup_slack_ns,0.079769
mlse_top,synth_cells,9105
mlse_top,timed_endpoints,12408
mlse_top,wire_length_um,201728
mlse_top_eco,bench_decisions_per_kcycle,9705
mlse_top_eco,bench_latency_cycles,91
mlse_top_eco,cell_area_um2,1810.19
mlse_top_eco,core_area_um2,140245
mlse_top_eco,die_area_um2,141031
mlse_top_eco,excepted_endpoints,148
mlse_top_eco,exceptions,12
mlse_top_eco,hold_slack_ns,0.014214
mlse_top_eco,max_delays_ns,1.411
mlse_top_eco,period_ns,0.941176
mlse_top_eco,power_mw,177.418
mlse_top_eco,setup_slack_ns,0.08071
mlse_top_eco,synth_cells,8833
mlse_top_eco,timed_endpoints,11886
mlse_top_eco,wire_length_um,194540
