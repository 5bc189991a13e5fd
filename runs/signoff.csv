name,figure,value
sf_slice,bench_cycles,6250
sf_slice,bench_evictions_per_cycle,0.5
sf_slice,bench_lookup_latency_cycles,10
sf_slice,bench_lookups_per_cycle,4
sf_slice,bench_merge_end_ns,6113
sf_slice,bench_merge_ops_per_cycle,4
sf_slice,bench_merge_start_ns,4613
sf_slice,bench_stream_lookups_per_cycle,4
sf_slice,cell_area_um2,4686.67
sf_slice,core_area_um2,19912.6
sf_slice,die_area_um2,20539.1
sf_slice,excepted_endpoints,0
sf_slice,exceptions,4
sf_slice,hold_slack_ns,0.008948
sf_slice,period_ns,1
sf_slice,power_mw,19.6289
sf_slice,setup_slack_ns,0.041058
sf_slice,synth_cells,20091
sf_slice,timed_endpoints,39360
sf_slice,wire_length_um,249351
sf_top,bench_cycles,6250
sf_top,bench_evictions_per_cycle,0.5
sf_top,bench_lookup_latency_cycles,10
sf_top,bench_lookups_per_cycle,4
sf_top,bench_merge_end_ns,6113
sf_top,bench_merge_ops_per_cycle,4
sf_top,bench_merge_start_ns,4613
sf_top,bench_stream_lookups_per_cycle,4
sf_top,cell_area_um2,4946.95
sf_top,core_area_um2,29838.4
sf_top,die_area_um2,204943
sf_top,excepted_endpoints,1536
sf_top,exceptions,17
sf_top,hold_slack_ns,0.012532
sf_top,max_delays_ns,1
sf_top,period_ns,1
sf_top,power_mw,18.8147
sf_top,setup_slack_ns,-0.039015
sf_top,synth_cells,14660
sf_top,timed_endpoints,36038
sf_top,wire_length_um,842861
