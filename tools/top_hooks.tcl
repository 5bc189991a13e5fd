# ============================================================================
# top_hooks.tcl
# Router settings of sf_top's own, by stage
# ============================================================================

# ---------------------------------------------------------------- every stage
# Estimates foretell extraction from the kit's rules, layer by layer and with
# the layer ranges of the long nets, in place of the one mean wire that the
# platform's setRC.tcl gives. On that mean the spine's paths read about
# 100 ps better at placement than on their global routes.
proc hook_top_estimates {} {
    set_extraction_rules_file -flow $::kit_dir/rcx_patterns.rules
}

# ---------------------------------------------------------------- placement
# The nets that place.tcl lists in long_nets keep to the layer range given
# in setup.tcl, in repairs and routing alike, and the buffers that repair
# puts on them take the range over.
proc hook_top_long_nets {} {
    set_net_routing -layers $::long_net_layers [get_nets $::long_nets]
}

# A trial global route of a copy gives the congestion after placement and
# leaves the design as it is.
proc hook_top_congestion {} {
    check_routability -report_file $::build_dir/reports/4_place.congestion.rpt
}

# ---------------------------------------------------------------- hold repair
# At the clock tree and the global route, hold repair keeps nothing in hand
# at ends that already meet the margin: its padding of the ends just above
# it gave the top about 2,100 hold cells for 87 ends under the margin after
# the global route. The ECO's functional pass keeps the padding, which
# gives the port paths the slack that the flow's reading of their budgets'
# reference hides from it (runs/tp-rt10.rst).
proc hook_top_hold_repair {} {
    if {![info exists ::eco_in]} {
        lappend ::hold_repair_options -hold_missed_only
    }
}

