name,figure,value
rtmr_lane,bench_cycles,8934
rtmr_lane,bench_direction_gbps,32
rtmr_lane,bench_forward_latency_cycles,24
rtmr_lane,bench_forward_latency_spread_cycles,0
rtmr_lane,cell_area_um2,5753.78
rtmr_lane,core_area_um2,9364.15
rtmr_lane,die_area_um2,9474.32
rtmr_lane,excepted_endpoints,0
rtmr_lane,exceptions,2
rtmr_lane,hold_slack_ns,0.00805
rtmr_lane,period_ns,1
rtmr_lane,power_mw,16.6243
rtmr_lane,setup_slack_ns,0.010438
rtmr_lane,synth_cells,39404
rtmr_lane,timed_endpoints,32292
rtmr_lane,wire_length_um,218697
rtmr_top,bench_cycles,8934
rtmr_top,bench_direction_gbps,32
rtmr_top,bench_forward_latency_cycles,24
rtmr_top,bench_forward_latency_spread_cycles,0
rtmr_top,cell_area_um2,3751.8
rtmr_top,core_area_um2,60037.3
rtmr_top,die_area_um2,60149.7
rtmr_top,excepted_endpoints,32
rtmr_top,exceptions,18
rtmr_top,hold_slack_ns,0.008097
rtmr_top,max_delays_ns,4
rtmr_top,period_ns,1
rtmr_top,power_mw,95.1505
rtmr_top,setup_slack_ns,0.013821
rtmr_top,synth_cells,19424
rtmr_top,timed_endpoints,24306
rtmr_top,wire_length_um,289481
rtmr_top_eco,bench_cycles,8758
rtmr_top_eco,bench_direction_gbps,32
rtmr_top_eco,bench_forward_latency_cycles,24
rtmr_top_eco,bench_forward_latency_spread_cycles,0
rtmr_top_eco,cell_area_um2,3515.98
rtmr_top_eco,core_area_um2,57004.6
rtmr_top_eco,die_area_um2,57116.9
rtmr_top_eco,excepted_endpoints,32
rtmr_top_eco,exceptions,18
rtmr_top_eco,hold_slack_ns,0.006234
rtmr_top_eco,max_delays_ns,4
rtmr_top_eco,period_ns,1
rtmr_top_eco,power_mw,87.8851
rtmr_top_eco,setup_slack_ns,0.04742
rtmr_top_eco,synth_cells,19424
rtmr_top_eco,timed_endpoints,24306
rtmr_top_eco,wire_length_um,289202
