name,figure,value
l2p_slice,bench_cycles,13140
l2p_slice,bench_hit_accept_pct,100
l2p_slice,bench_hit_latency_cycles,8
l2p_slice,bench_power_from_ns,4828
l2p_slice,bench_power_to_ns,15406
l2p_slice,bench_walks_in_flight,32
l2p_slice,cell_area_um2,5301.16
l2p_slice,core_area_um2,21195.8
l2p_slice,die_area_um2,21835
l2p_slice,excepted_endpoints,0
l2p_slice,exceptions,4
l2p_slice,hold_slack_ns,0.001488
l2p_slice,period_ns,1.176
l2p_slice,power_mw,38.8229
l2p_slice,setup_slack_ns,0.026367
l2p_slice,synth_cells,24064
l2p_slice,timed_endpoints,31916
l2p_slice,wire_length_um,283061
