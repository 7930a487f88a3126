name,figure,value
fussen_atu,bench_hit_latency_cycles,5
fussen_atu,bench_inval_ack_worst_cycles,2630
fussen_atu,bench_max_hit_latency_cycles,5
fussen_atu,bench_max_shootdown_latency_cycles,6
fussen_atu,bench_shootdown_latency_cycles,6
fussen_atu,bench_sustained_lookups_per_cycle,0.9031
fussen_atu,bench_workload_hit_rate_pct,94.3922
fussen_atu,cell_area_um2,20727.2
fussen_atu,core_area_um2,62819.1
fussen_atu,die_area_um2,65063.2
fussen_atu,excepted_endpoints,388
fussen_atu,exceptions,16
fussen_atu,hold_slack_ns,0.00587
fussen_atu,max_delays_ns,1.25
fussen_atu,period_ns,1.25
fussen_atu,setup_slack_ns,0.010152
fussen_atu,synth_cells,109532
fussen_atu,timed_endpoints,110148
fussen_atu,wire_length_um,1.77803e+06
