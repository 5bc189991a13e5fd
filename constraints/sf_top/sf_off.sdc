# ============================================================================
# sf_off.sdc
# sf_top functional mode with the slices off
# ============================================================================

source constraints/sf_top/clocks.sdc

# ---------------------------------------------------------------- mode
# Test mode and scan shift are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Every clamp is closed while the slices are off, so no slice output is
# timed. The clamp registers store the enable and drive its complement on QN.
set_case_analysis 0 [get_pins -of_objects [get_cells {u_power_ctrl.clamp*}] -filter "direction == output"]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- ports and crossings
source constraints/sf_top/interfaces.sdc
source constraints/sf_top/crossings.sdc
source constraints/sf_top/resets.sdc
