# ============================================================================
# func.sdc
# Slice functional mode with an unreachable clock-path slew limit
# ============================================================================

source constraints/sf_slice/func.sdc

# No tree of the kit's buffers gives 5 ps, so every clock pin is over.
set_max_transition -clock_path 5 [get_clocks clk_sf]
