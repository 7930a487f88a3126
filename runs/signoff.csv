name,figure,value
fussen_atu,bench_error_clear_latency_cycles,171
fussen_atu,bench_held_victim_latency_cycles,175
fussen_atu,bench_hit_latency_cycles,5
fussen_atu,bench_inval_ack_worst_cycles,2630
fussen_atu,bench_max_hit_latency_cycles,5
fussen_atu,bench_max_shootdown_latency_cycles,6
fussen_atu,bench_shootdown_latency_cycles,6
fussen_atu,bench_sustained_lookups_per_cycle,0.9265
fussen_atu,bench_workload_hit_rate_pct,94.3859
fussen_atu,cell_area_um2,21111.6
fussen_atu,core_area_um2,62819.1
fussen_atu,die_area_um2,65063.2
fussen_atu,excepted_endpoints,388
fussen_atu,exceptions,16
fussen_atu,hold_slack_ns,-0.005633
fussen_atu,max_delays_ns,1.25
fussen_atu,period_ns,1.25
fussen_atu,power_mw,116.716
fussen_atu,setup_slack_ns,0.010224
fussen_atu,synth_cells,109740
fussen_atu,timed_endpoints,111360
fussen_atu,wire_length_um,1.82132e+06
