name,figure,value
l2p_slice,bench_cycles,13140
l2p_slice,bench_hit_accept_pct,100
l2p_slice,bench_hit_latency_cycles,8
l2p_slice,bench_power_from_ns,4828
l2p_slice,bench_power_to_ns,15406
l2p_slice,bench_walks_in_flight,32
l2p_slice,cell_area_um2,5424.65
l2p_slice,core_area_um2,21195.8
l2p_slice,die_area_um2,21835
l2p_slice,excepted_endpoints,4
l2p_slice,exceptions,5
l2p_slice,hold_slack_ns,0.006229
l2p_slice,period_ns,1.176
l2p_slice,power_mw,38.9467
l2p_slice,setup_slack_ns,0.0136
l2p_slice,synth_cells,24064
l2p_slice,timed_endpoints,31912
l2p_slice,wire_length_um,289067
l2p_top,bench_cycles,13140
l2p_top,bench_hit_accept_pct,100
l2p_top,bench_hit_latency_cycles,8
l2p_top,bench_power_from_ns,4828
l2p_top,bench_power_to_ns,15406
l2p_top,bench_walks_in_flight,32
l2p_top,cell_area_um2,7046.94
l2p_top,core_area_um2,114939
l2p_top,die_area_um2,116443
l2p_top,excepted_endpoints,2602
l2p_top,exceptions,18
l2p_top,hold_slack_ns,0.004352
l2p_top,max_delays_ns,1.176
l2p_top,period_ns,1.176
l2p_top,power_mw,185.782
l2p_top,setup_slack_ns,0.011809
l2p_top,synth_cells,34446
l2p_top,timed_endpoints,43409
l2p_top,wire_length_um,426911
