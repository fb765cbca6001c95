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
l2p_slice_eco,bench_hit_latency_cycles,9
l2p_slice_eco,bench_lookups_per_cycle,1
l2p_slice_eco,bench_updates_per_cycle,0.25
l2p_slice_eco,cell_area_um2,7796.28
l2p_slice_eco,cells_changed,3305
l2p_slice_eco,core_area_um2,31360.1
l2p_slice_eco,die_area_um2,32980
l2p_slice_eco,excepted_endpoints,0
l2p_slice_eco,exceptions,2
l2p_slice_eco,hold_slack_ns,0.008667
l2p_slice_eco,period_ns,0.909
l2p_slice_eco,power_mw,66.7289
l2p_slice_eco,setup_slack_ns,0.028356
l2p_slice_eco,synth_cells,49699
l2p_slice_eco,timed_endpoints,42792
l2p_slice_eco,wire_length_um,532869
l2p_slice_v13,bench_hit_latency_cycles,9
l2p_slice_v13,bench_lookups_per_cycle,1
l2p_slice_v13,bench_updates_per_cycle,0.25
l2p_slice_v13,cell_area_um2,8024.9
l2p_slice_v13,core_area_um2,31360.1
l2p_slice_v13,die_area_um2,32980
l2p_slice_v13,excepted_endpoints,0
l2p_slice_v13,exceptions,2
l2p_slice_v13,hold_slack_ns,0.011568
l2p_slice_v13,period_ns,0.909
l2p_slice_v13,power_mw,66.8891
l2p_slice_v13,setup_slack_ns,0.029591
l2p_slice_v13,synth_cells,39646
l2p_slice_v13,timed_endpoints,45176
l2p_slice_v13,wire_length_um,525804
l2p_top,bench_hit_latency_cycles,9
l2p_top,bench_lookups_per_cycle,1
l2p_top,bench_updates_per_cycle,0.25
l2p_top,cell_area_um2,5509.23
l2p_top,core_area_um2,176962
l2p_top,die_area_um2,180806
l2p_top,excepted_endpoints,272
l2p_top,exceptions,14
l2p_top,hold_slack_ns,0.014992
l2p_top,max_delays_ns,0.909
l2p_top,period_ns,0.909
l2p_top,power_mw,279.2
l2p_top,setup_slack_ns,0.008122
l2p_top,synth_cells,17180
l2p_top,timed_endpoints,38368
l2p_top,wire_length_um,452975
l2p_top_eco,bench_hit_latency_cycles,9
l2p_top_eco,bench_lookups_per_cycle,1
l2p_top_eco,bench_updates_per_cycle,0.25
l2p_top_eco,cell_area_um2,5509.23
l2p_top_eco,core_area_um2,176962
l2p_top_eco,die_area_um2,180806
l2p_top_eco,excepted_endpoints,272
l2p_top_eco,exceptions,14
l2p_top_eco,hold_slack_ns,0.014992
l2p_top_eco,max_delays_ns,0.909
l2p_top_eco,period_ns,0.909
l2p_top_eco,power_mw,279.596
l2p_top_eco,setup_slack_ns,0.008122
l2p_top_eco,synth_cells,17180
l2p_top_eco,timed_endpoints,38368
l2p_top_eco,wire_length_um,452975
l2p_top_v11,bench_hit_latency_cycles,9
l2p_top_v11,bench_lookups_per_cycle,1
l2p_top_v11,bench_updates_per_cycle,0.25
l2p_top_v11,cell_area_um2,5595
l2p_top_v11,cells_changed,776
l2p_top_v11,core_area_um2,176962
l2p_top_v11,die_area_um2,180806
l2p_top_v11,excepted_endpoints,272
l2p_top_v11,exceptions,14
l2p_top_v11,hold_slack_ns,0.014979
l2p_top_v11,max_delays_ns,0.909
l2p_top_v11,period_ns,0.909
l2p_top_v11,power_mw,279.752
l2p_top_v11,setup_slack_ns,0.006356
l2p_top_v11,synth_cells,34629
l2p_top_v11,timed_endpoints,38632
l2p_top_v11,wire_length_um,473800
l2p_top_v13,bench_hit_latency_cycles,9
l2p_top_v13,bench_lookups_per_cycle,1
l2p_top_v13,bench_updates_per_cycle,0.25
l2p_top_v13,cell_area_um2,5659.75
l2p_top_v13,core_area_um2,176962
l2p_top_v13,die_area_um2,180806
l2p_top_v13,excepted_endpoints,272
l2p_top_v13,exceptions,14
l2p_top_v13,hold_slack_ns,0.010661
l2p_top_v13,max_delays_ns,0.909
l2p_top_v13,period_ns,0.909
l2p_top_v13,power_mw,280.277
l2p_top_v13,setup_slack_ns,0.01701
l2p_top_v13,synth_cells,17379
l2p_top_v13,timed_endpoints,38688
l2p_top_v13,wire_length_um,488709
