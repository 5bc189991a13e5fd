# ============================================================================
# clocks.sdc
# sf_top clocks and variation in the functional modes
# ============================================================================

# ---------------------------------------------------------------- clk_sf
create_clock -name clk_sf -period 1000 [get_ports clk_sf]
set_clock_uncertainty -setup 30 [get_clocks clk_sf]
set_clock_uncertainty -hold 8 [get_clocks clk_sf]

# ---------------------------------------------------------------- hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# ---------------------------------------------------------------- clock-path slew
set_max_transition -clock_path 90 [all_clocks]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro's Liberty is a typical-only view, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
