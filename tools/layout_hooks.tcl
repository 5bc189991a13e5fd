# ============================================================================
# layout_hooks.tcl
# Settings of the router's own, by stage
# ============================================================================

# ---------------------------------------------------------------- every stage
# Timing and repair aim at sign-off's reading of the layout.
proc hook_after_load {} {
    set_signoff_aim -placed
}

# ---------------------------------------------------------------- clock tree
# The tree is evened out to the clock slew limit at the flops.
proc hook_after_clock_tree {} {
    repair_clock_tree -max_slew $::max_clock_slew
}
