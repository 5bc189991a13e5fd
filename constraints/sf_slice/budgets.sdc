# ============================================================================
# budgets.sdc
# sf_slice port budgets in the functional modes
# ============================================================================

# This is the first budget, set before the top is placed. Inputs come from the
# top's spine and power controller registers, up to about 330 um of buffered
# wire away, and get 500 ps. Outputs are registered and feed only a clamp gate
# and a top register beside the slice, so they get 300 ps. Both are to be
# replaced by figures from the top's placed timing.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sf]

# ---------------------------------------------------------------- inputs
set_input_delay  {*}$outside -max 500 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]

# ---------------------------------------------------------------- outputs
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
