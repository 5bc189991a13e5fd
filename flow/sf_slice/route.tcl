# ============================================================================
# route.tcl
# sf_slice global and detailed routing
# ============================================================================

source flow/sf_slice/setup.tcl
load_stage 5_cts 1
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------- global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 \
    -congestion_report_file $build_dir/reports/6_route.congestion.rpt

# ---------------------------------------------------------------- repair on routed estimates
# No detailed wires exist yet, so this repair, like those of placement and
# the tree, times estimates. The ECO repeats the electrical and hold repair
# on extracted wires, and sign-off times setup on them.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ---------------------------------------------------------------- detailed route
set top_layer [lindex [split $signal_layers -] 1]
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/6_route.drc.rpt -verbose 0

run_hook after_route
save_stage 6_route
report_stage 6_route
