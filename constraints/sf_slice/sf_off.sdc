# ============================================================================
# sf_off.sdc
# sf_slice functional mode while the top holds requests
# ============================================================================

# ---------------------------------------------------------------- clk_sf
create_clock -name clk_sf -period 1000 [get_ports clk_sf]
set_clock_uncertainty -setup 30 [get_clocks clk_sf]
set_clock_uncertainty -hold 8 [get_clocks clk_sf]

# Clock-path slew, every corner
set_max_transition -clock_path 90 [get_clocks clk_sf]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro's Liberty is a typical-only view, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- mode
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# The top sends no request while the slice is swept or being powered down,
# so the request valids are held low and the sweep and reset paths are timed
# on their own.
set_case_analysis 0 [get_ports {req_valid[*]}]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port budgets
source constraints/sf_slice/budgets.sdc
