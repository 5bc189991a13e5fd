# ============================================================================
# func.sdc
# sf_top functional mode
# ============================================================================

source constraints/sf_top/clocks.sdc

# ---------------------------------------------------------------- mode
# Test mode and scan shift are off in functional operation. The clamp enable
# is left free, so its release path is timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- ports and crossings
source constraints/sf_top/interfaces.sdc
source constraints/sf_top/crossings.sdc
source constraints/sf_top/resets.sdc
