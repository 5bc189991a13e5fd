# sf_top port delays left against a reference pin, as read before resolving
source /opt/signoff/sdc.tcl
create_clock -name clk_sf -period 1000.0000 [get_ports {clk_sf}]
set_propagated_clock [get_clocks {clk_sf}]
set_input_delay 0.0000 -clock [get_clocks {clk_sf}] -min -add_delay -reference_pin [get_pins {u_rsp_xbar.g_port[1].g_slice[2].u_fifo.g_entry[2].word[3]$_DFF_P_/CLK}] [get_ports {bi_ready}]
set_input_delay 450.0000 -clock [get_clocks {clk_sf}] -max -add_delay -reference_pin [get_pins {u_rsp_xbar.g_port[1].g_slice[2].u_fifo.g_entry[2].word[3]$_DFF_P_/CLK}] [get_ports {bi_ready}]
set_output_delay {*}[at_mean_arrival clk_sf] -max 450 [get_ports {bi_valid}]
