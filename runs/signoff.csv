name,figure,value
snoop_filter,bench_random_req_per_cycle,0.996
snoop_filter,bench_req_per_cycle,1
snoop_filter,bench_rmw_cycles,4
snoop_filter,bench_snoop_latency_cycles,6
snoop_filter,cell_area_um2,12879.7
snoop_filter,core_area_um2,96915.1
snoop_filter,die_area_um2,98452.4
snoop_filter,excepted_endpoints,8
snoop_filter,exceptions,6
snoop_filter,hold_slack_ns,0.004852
snoop_filter,max_delays_ns,1.111
snoop_filter,period_ns,1.111
snoop_filter,power_mw,132.683
snoop_filter,setup_slack_ns,0.023521
snoop_filter,synth_cells,70592
snoop_filter,timed_endpoints,79856
snoop_filter,wire_length_um,864117
