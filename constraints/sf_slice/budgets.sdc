# ============================================================================
# budgets.sdc
# sf_slice port budgets, written by flow/sf_slice/derive_budgets.tcl
# ============================================================================

# Worst arrival and required time over the eight slices of tp-bt2
# (build/top2/sf_top/7_final.odb), against the mean register arrival inside each slice,
# plus 50 ps.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sf]

# credit, worst 327.1 ps at u_slice_3/rsp_credit[3]
set_input_delay  {*}$outside -max 380  [get_ports {rsp_credit[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {rsp_credit[*]}]

# credit, worst 585.5 ps at u_slice_4/req_credit[7]
set_output_delay {*}$outside -max 640  [get_ports {req_credit[*]}]
set_output_delay {*}$outside -min 0    [get_ports {req_credit[*]}]

# power, worst 577.6 ps at u_slice_3/slice_rst_n
set_input_delay  {*}$outside -max 630  [get_ports {slice_rst_n}]
set_input_delay  {*}$outside -min 0    [get_ports {slice_rst_n}]

# power, worst 492.5 ps at u_slice_7/sweep_done
set_output_delay {*}$outside -max 550  [get_ports {bi_idle sweep_done}]
set_output_delay {*}$outside -min 0    [get_ports {bi_idle sweep_done}]

# request, worst 359.8 ps at u_slice_5/req_data[184]
set_input_delay  {*}$outside -max 410  [get_ports {req_data[*] req_valid[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {req_data[*] req_valid[*]}]

# response, worst 675.7 ps at u_slice_0/rsp_valid[2]
set_output_delay {*}$outside -max 730  [get_ports {rsp_data[*] rsp_valid[*]}]
set_output_delay {*}$outside -min 0    [get_ports {rsp_data[*] rsp_valid[*]}]

# scan, no functional path
set_input_delay  {*}$outside -max 500  [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in}]

# scan, no functional path
set_output_delay {*}$outside -max 300  [get_ports {scan_out}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out}]

# status, worst 447.7 ps at u_slice_0/perr_valid
set_output_delay {*}$outside -max 500  [get_ports {ev_merge perr_info[*] perr_valid}]
set_output_delay {*}$outside -min 0    [get_ports {ev_merge perr_info[*] perr_valid}]

# victim, worst 305.7 ps at u_slice_5/bi_take
set_input_delay  {*}$outside -max 360  [get_ports {bi_ack_entry[*] bi_ack_valid bi_take}]
set_input_delay  {*}$outside -min 0    [get_ports {bi_ack_entry[*] bi_ack_valid bi_take}]

# victim, worst 329.2 ps at u_slice_4/bi_valid
set_output_delay {*}$outside -max 380  [get_ports {bi_data[*] bi_valid}]
set_output_delay {*}$outside -min 0    [get_ports {bi_data[*] bi_valid}]
