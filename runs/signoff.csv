name,figure,value
dijon_wdrc,bench_cycles,200587
dijon_wdrc,bench_idle_end_ns,155087
dijon_wdrc,bench_idle_start_ns,1483
dijon_wdrc,bench_latency_cycles,800
dijon_wdrc,bench_sample_interval_cycles,576
dijon_wdrc,bench_traffic_end_ns,1.58997e+06
dijon_wdrc,bench_traffic_start_ns,819963
dijon_wdrc,cell_area_um2,2.54121e+06
dijon_wdrc,core_area_um2,5.36702e+06
dijon_wdrc,die_area_um2,5.47084e+06
dijon_wdrc,excepted_endpoints,788
dijon_wdrc,exceptions,17
dijon_wdrc,hold_slack_ns,0.04341
dijon_wdrc,max_delays_ns,8
dijon_wdrc,period_ns,8.333
dijon_wdrc,power_mw,49.2862
dijon_wdrc,setup_slack_ns,0.135985
dijon_wdrc,synth_cells,92547
dijon_wdrc,timed_endpoints,100733
dijon_wdrc,wire_length_um,8.74736e+06
