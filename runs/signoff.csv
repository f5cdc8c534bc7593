name,figure,value
rtmr_lane,bench_cycles,8758
rtmr_lane,bench_direction_gbps,32
rtmr_lane,bench_forward_latency_cycles,24
rtmr_lane,bench_forward_latency_spread_cycles,0
rtmr_lane,cell_area_um2,5069.13
rtmr_lane,core_area_um2,8592.99
rtmr_lane,die_area_um2,8703.15
rtmr_lane,excepted_endpoints,0
rtmr_lane,exceptions,2
rtmr_lane,hold_slack_ns,0.006871
rtmr_lane,period_ns,1
rtmr_lane,power_mw,14.8465
rtmr_lane,setup_slack_ns,0.006906
rtmr_lane,synth_cells,34333
rtmr_lane,timed_endpoints,30012
rtmr_lane,wire_length_um,195961
