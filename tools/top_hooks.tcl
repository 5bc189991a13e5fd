# ============================================================================
# top_hooks.tcl
# Router settings of sf_top's own, by stage
# ============================================================================

# ---------------------------------------------------------------- placement
# The nets that place.tcl lists in long_nets keep to the layer range given
# in setup.tcl, in estimates, repairs and routing alike.
proc hook_top_long_nets {} {
    set_net_routing -layers $::long_net_layers [get_nets $::long_nets]
}

# A trial global route of a copy gives the congestion after placement and
# leaves the design as it is.
proc hook_top_congestion {} {
    check_routability -report_file $::build_dir/reports/4_place.congestion.rpt
}
