# ============================================================================
# crossings.sdc
# sf_top bounds on clock crossings
# ============================================================================

# ---------------------------------------------------------------- hclk and clk_sf
# The clocks are asynchronous. Every crossing ends in a two-flop synchroniser
# or in data held stable under a synchronised request, so each is bounded to
# one clk_sf period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_sf]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_sf]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sf] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_sf] -to [get_clocks hclk]
