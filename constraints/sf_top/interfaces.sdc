# ============================================================================
# interfaces.sdc
# sf_top port budgets in the functional modes
# ============================================================================

source /opt/signoff/sdc.tcl
set on_sf   [at_mean_arrival clk_sf]
set on_hclk [at_mean_arrival hclk]

# ---------------------------------------------------------------- fabric ports
set fab_inputs  [get_ports {fab*_req_valid fab*_req_data[*] fab*_rsp_ready}]
set fab_outputs [get_ports {fab*_req_ready fab*_rsp_valid fab*_rsp_data[*]}]
set_input_delay  {*}$on_sf -max 400 $fab_inputs
set_input_delay  {*}$on_sf -min 0   $fab_inputs
set_output_delay {*}$on_sf -max 400 $fab_outputs
set_output_delay {*}$on_sf -min 0   $fab_outputs

# ---------------------------------------------------------------- back-invalidation port
set bi_inputs  [get_ports {bi_ready bi_ack_valid bi_ack_id[*]}]
set bi_outputs [get_ports {bi_valid bi_data[*]}]
set_input_delay  {*}$on_sf -max 450 $bi_inputs
set_input_delay  {*}$on_sf -min 0   $bi_inputs
set_output_delay {*}$on_sf -max 450 $bi_outputs
set_output_delay {*}$on_sf -min 0   $bi_outputs

# ---------------------------------------------------------------- AHB-Lite
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay  {*}$on_hclk -max 1800 $ahb_inputs
set_input_delay  {*}$on_hclk -min 0    $ahb_inputs
set_output_delay {*}$on_hclk -max 1800 $ahb_outputs
set_output_delay {*}$on_hclk -min 0    $ahb_outputs

# ---------------------------------------------------------------- power handshake
set_input_delay  {*}$on_hclk -max 1800 [get_ports pwr_sf_ack]
set_input_delay  {*}$on_hclk -min 0    [get_ports pwr_sf_ack]
set_output_delay {*}$on_hclk -max 1800 [get_ports pwr_sf_req]
set_output_delay {*}$on_hclk -min 0    [get_ports pwr_sf_req]

# ---------------------------------------------------------------- scan ports
# Scan enable is held at 0 in these modes, so no flop takes a scan input and
# nothing outside samples a scan output. Their paths still keep the bound of
# an unclocked path, the 1.0 ns that the limits allow, counted without clock
# latency from the launching clock pin, and no hold check until shift.
set scan_ports_in  [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]
set_max_delay 1000 -ignore_clock_latency -from $scan_ports_in
set_false_path -hold -from $scan_ports_in
set_max_delay 1000 -ignore_clock_latency -to $scan_ports_out
set_false_path -hold -to $scan_ports_out
