# ============================================================================
# shift.sdc
# sf_slice scan shift
# ============================================================================

# ---------------------------------------------------------------- clk_sf
create_clock -name clk_sf -period 10000 [get_ports clk_sf]
set_clock_uncertainty -setup 300 [get_clocks clk_sf]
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
# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sf]

set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
