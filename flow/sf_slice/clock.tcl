# ============================================================================
# clock.tcl
# sf_slice clock tree and repair after it
# ============================================================================

source flow/sf_slice/setup.tcl
load_stage 4_place

# ---------------------------------------------------------------- macro clock gates
# Each macro's clock gate is moved onto the macro's clock pin and legalised
# into the band of rows beside it. Placement leaves the gate by its enable
# logic, and 30 um or more of wire to the pin takes the slew at the macro's
# clock pin past the limit.
set block [ord::get_db_block]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $macro_pattern} continue
    set clock_pin [$macro findITerm $macro_clock_pin]
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$clock_pin getBBox]
            [$iterm getInst] setLocation [$box xMin] [$box yMin]
        }
    }
}
detailed_placement

# ---------------------------------------------------------------- tree
# Clock wires are estimated on M5, where the tree is routed, rather than by
# the kit's mean figure. Each macro's clock gate is a sink of the register
# tree, so the macros are balanced with the flops.
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $max_clock_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
repair_clock_nets
run_hook after_clock_tree

# ---------------------------------------------------------------- scan chain again
# The chain is stitched again in the order of the tree. Stitched by location
# before the tree, about half of its links joined two leaf nets, and those
# links took most of the hold buffers of the shift paths.
set order [scan_order_by_tree $clock_port]
set order [keep_sync_pairs $order $sync_first_stage]
restitch_scan_chain $order $scan_in_port $scan_out_port

# ---------------------------------------------------------------- constraints again
# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
constrain
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

run_hook after_clock
save_stage 5_cts 1
report_stage 5_cts
report_clock_skew > $build_dir/reports/5_cts.skew.txt
