name,figure,value
sf_slice,bench_cycles,6282
sf_slice,bench_evictions_per_cycle,0.5
sf_slice,bench_evictions_per_cycle_slice2_of_1,0.167
sf_slice,bench_evictions_per_cycle_slice2_of_2,0.167
sf_slice,bench_evictions_per_cycle_slice5_of_2,0.167
sf_slice,bench_lookup_latency_cycles,11
sf_slice,bench_lookups_per_cycle,4
sf_slice,bench_merge_end_ns,6140
sf_slice,bench_merge_ops_per_cycle,4
sf_slice,bench_merge_start_ns,4640
sf_slice,bench_stream_lookups_per_cycle,4
sf_slice,bench_take_spacing_cycles,6
sf_slice,cell_area_um2,4817.65
sf_slice,core_area_um2,20818.5
sf_slice,die_area_um2,21458.8
sf_slice,excepted_endpoints,0
sf_slice,exceptions,4
sf_slice,hold_slack_ns,0.014933
sf_slice,period_ns,1
sf_slice,power_mw,20.0071
sf_slice,setup_slack_ns,0.007831
sf_slice,synth_cells,20921
sf_slice,timed_endpoints,42038
sf_slice,wire_length_um,275718
sf_top,bench_cycles,6282
sf_top,bench_evictions_per_cycle,0.5
sf_top,bench_evictions_per_cycle_slice2_of_1,0.167
sf_top,bench_evictions_per_cycle_slice2_of_2,0.167
sf_top,bench_evictions_per_cycle_slice5_of_2,0.167
sf_top,bench_lookup_latency_cycles,11
sf_top,bench_lookups_per_cycle,4
sf_top,bench_merge_end_ns,6140
sf_top,bench_merge_ops_per_cycle,4
sf_top,bench_merge_start_ns,4640
sf_top,bench_stream_lookups_per_cycle,4
sf_top,bench_take_spacing_cycles,6
sf_top,cell_area_um2,4757.44
sf_top,core_area_um2,30841.7
sf_top,die_area_um2,213489
sf_top,excepted_endpoints,1540
sf_top,exceptions,17
sf_top,hold_slack_ns,0.0116
sf_top,max_delays_ns,1
sf_top,period_ns,1
sf_top,power_mw,178.56
sf_top,setup_slack_ns,0.017883
sf_top,synth_cells,18423
sf_top,timed_endpoints,46600
sf_top,wire_length_um,886284
sf_top_eco,bench_cycles,6282
sf_top_eco,bench_evictions_per_cycle,0.5
sf_top_eco,bench_evictions_per_cycle_slice2_of_1,0.167
sf_top_eco,bench_evictions_per_cycle_slice2_of_2,0.167
sf_top_eco,bench_evictions_per_cycle_slice5_of_2,0.167
sf_top_eco,bench_lookup_latency_cycles,11
sf_top_eco,bench_lookups_per_cycle,4
sf_top_eco,bench_merge_end_ns,6140
sf_top_eco,bench_merge_ops_per_cycle,4
sf_top_eco,bench_merge_start_ns,4640
sf_top_eco,bench_stream_lookups_per_cycle,4
sf_top_eco,bench_take_spacing_cycles,6
sf_top_eco,cell_area_um2,4806.49
sf_top_eco,core_area_um2,30841.7
sf_top_eco,die_area_um2,213489
sf_top_eco,excepted_endpoints,1540
sf_top_eco,exceptions,17
sf_top_eco,hold_slack_ns,0.011706
sf_top_eco,max_delays_ns,1
sf_top_eco,period_ns,1
sf_top_eco,power_mw,178.09
sf_top_eco,setup_slack_ns,0.048423
sf_top_eco,synth_cells,18538
sf_top_eco,timed_endpoints,46568
sf_top_eco,wire_length_um,887870
