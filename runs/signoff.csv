name,figure,value
blanding_atr,bench_idle_end_ns,22895.5
blanding_atr,bench_idle_start_ns,20895.5
blanding_atr,bench_throughput_gbyte_s,32
blanding_atr,bench_traffic_end_ns,20434.5
blanding_atr,bench_traffic_start_ns,8386.5
blanding_atr,bench_trigger_latency_max,8
blanding_atr,cell_area_um2,8557.4
blanding_atr,core_area_um2,41367.8
blanding_atr,die_area_um2,43582.6
blanding_atr,excepted_endpoints,1882
blanding_atr,exceptions,68
blanding_atr,hold_slack_ns,0.007636
blanding_atr,max_delays_ns,11
blanding_atr,period_ns,1
blanding_atr,power_mw,230.53
blanding_atr,setup_slack_ns,0.084803
blanding_atr,synth_cells,56373
blanding_atr,timed_endpoints,54633
blanding_atr,wire_length_um,755476
