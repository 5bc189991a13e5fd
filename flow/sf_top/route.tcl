# ============================================================================
# route.tcl
# sf_top global and detailed routing
# ============================================================================

source flow/sf_top/setup.tcl
load_top_stage 5_cts 1
set_wire_rc -clock -layer $clock_wire_layer
run_hook top_estimates

# ---------------------------------------------------------------- global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 \
    -congestion_report_file $build_dir/reports/6_route.congestion.rpt

# ---------------------------------------------------------------- repair on routed estimates
estimate_parasitics -global_routing
report_slack "global route"
# Sizing alone is allowed here. Its buffering step once spent 1,026 buffers
# to take -9.5 ps to +26.8 ps where sizing had reached +5.6 ps, and the ECO
# repairs on extracted wires whatever is left.
set_dont_use $weak_repeaters
hold_port_buffers 1
repair_timing -setup -setup_margin $setup_margin -skip_buffering
hold_port_buffers 0
unset_dont_use $weak_repeaters
repair_hold
report_slack "repaired on global route"
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ---------------------------------------------------------------- antennas
# The kit states no antenna rules, so this finds nothing unless a view adds
# some.
repair_antennas
check_antennas

# ---------------------------------------------------------------- detailed route
# The router's default seed left one M6 short in the spine's channel beside
# slice 0, which neither further rounds nor a new route of its two nets
# cleared. Seed 3 closes the route.
set top_layer [lindex [split $signal_layers -] 1]
set bottom_layer [lindex [split $signal_layers -] 0]
set drc_report $build_dir/reports/6_route.drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 3 \
    -output_drc $drc_report -verbose 0

# Extraction in the ECO refuses a layout with a short.
set markers [finish_route]
puts "route: $markers markers left"
set markers [clear_markers $markers $drc_report $bottom_layer $top_layer 3]
if {$markers > 0} {
    error "route: $markers router markers left"
}
check_antennas

run_hook after_route
save_stage 6_route
report_stage 6_route
report_cell_classes 6_route
