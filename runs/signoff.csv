name,figure,value
sf_slice,cell_area_um2,4744.99
sf_slice,core_area_um2,19918.8
sf_slice,die_area_um2,20545.4
sf_slice,excepted_endpoints,0
sf_slice,exceptions,4
sf_slice,hold_slack_ns,0.009008
sf_slice,period_ns,1
sf_slice,setup_slack_ns,0.047947
sf_slice,synth_cells,20376
sf_slice,timed_endpoints,39361
sf_slice,wire_length_um,252343
