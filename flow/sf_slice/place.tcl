# ============================================================================
# place.tcl
# sf_slice placement, scan stitching and timing repair
# ============================================================================

source flow/sf_slice/setup.tcl
load_stage 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- first placement
global_placement -skip_io -density $place_density

# ---------------------------------------------------------------- scan chain
# One chain, stitched in snake order over the first placement.
set order [scan_order [scan_flops] $scan_row_bin]
set order [keep_sync_pairs $order $sync_first_stage]
stitch_scan_chain $order $scan_in_port $scan_out_port

# ---------------------------------------------------------------- timed placement
global_placement -skip_io -incremental -timing_driven -density $place_density
run_hook after_global_place

# ---------------------------------------------------------------- repair
# Every port that switches gets its own buffer, which repair keeps.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
foreach tie_pin $tie_pins {
    repair_tie_fanout -separation 2 $tie_pin
}
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

run_hook after_place
save_stage 4_place 1
report_stage 4_place
