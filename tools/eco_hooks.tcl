# ============================================================================
# eco_hooks.tcl
# Router calls of the release 1.2 ECO
# ============================================================================

# The router mends what markers it can after a detailed route and counts
# the rest.
proc hook_eco_markers {} {
    set ::eco_markers [finish_route]
}
