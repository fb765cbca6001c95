name,figure,value
l2p_slice,bench_hit_latency_cycles,9
l2p_slice,bench_lookups_per_cycle,1
l2p_slice,bench_updates_per_cycle,0.25
l2p_slice,cell_area_um2,7500.4
l2p_slice,core_area_um2,31360.1
l2p_slice,die_area_um2,32980
l2p_slice,excepted_endpoints,0
l2p_slice,exceptions,2
l2p_slice,hold_slack_ns,0.007824
l2p_slice,period_ns,0.909
l2p_slice,power_mw,66.6301
l2p_slice,setup_slack_ns,0.026144
l2p_slice,synth_cells,37496
l2p_slice,timed_endpoints,42716
l2p_slice,wire_length_um,484976
