# ============================================================================
# func.sdc
# Top functional mode at an unreachable clk_sf period
# ============================================================================

# ---------------------------------------------------------------- clocks
# At 200 ps no register-to-register path of the filter meets setup.
create_clock -name clk_sf -period 200 [get_ports clk_sf]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_groups -asynchronous -group clk_sf -group hclk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------- mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
