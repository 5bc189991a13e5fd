# ============================================================================
# budgets.sdc
# sf_slice port budgets, written by flow/sf_slice/derive_budgets.tcl
# ============================================================================

# Worst arrival and required time over the eight slices of tp-rt3
# (build/sf_top/7_final.odb), against the mean register arrival inside each slice,
# plus 50 ps.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sf]

# credit, worst 434.8 ps at u_slice_3/rsp_credit[1]
set_input_delay  {*}$outside -max 490  [get_ports {rsp_credit[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {rsp_credit[*]}]

# credit, worst 735.2 ps at u_slice_3/req_credit[0]
set_output_delay {*}$outside -max 790  [get_ports {req_credit[*]}]
set_output_delay {*}$outside -min 0    [get_ports {req_credit[*]}]

# power, worst 706.4 ps at u_slice_3/slice_rst_n
set_input_delay  {*}$outside -max 760  [get_ports {slice_rst_n}]
set_input_delay  {*}$outside -min 0    [get_ports {slice_rst_n}]

# power, worst 539.5 ps at u_slice_4/bi_idle
set_output_delay {*}$outside -max 590  [get_ports {bi_idle sweep_done}]
set_output_delay {*}$outside -min 0    [get_ports {bi_idle sweep_done}]

# request, worst 806.3 ps at u_slice_4/req_data[276]
set_input_delay  {*}$outside -max 860  [get_ports {req_data[*] req_valid[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {req_data[*] req_valid[*]}]

# response, worst 680.9 ps at u_slice_3/rsp_valid[0]
set_output_delay {*}$outside -max 740  [get_ports {rsp_data[*] rsp_valid[*]}]
set_output_delay {*}$outside -min 0    [get_ports {rsp_data[*] rsp_valid[*]}]

# scan, no functional path
set_input_delay  {*}$outside -max 500  [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in}]

# scan, no functional path
set_output_delay {*}$outside -max 300  [get_ports {scan_out}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out}]

# status, worst 696.8 ps at u_slice_3/ev_merge
set_output_delay {*}$outside -max 750  [get_ports {ev_merge perr_info[*] perr_valid}]
set_output_delay {*}$outside -min 0    [get_ports {ev_merge perr_info[*] perr_valid}]

# victim, worst 638.5 ps at u_slice_4/bi_ack_entry[2]
set_input_delay  {*}$outside -max 690  [get_ports {bi_ack_entry[*] bi_ack_valid bi_take}]
set_input_delay  {*}$outside -min 0    [get_ports {bi_ack_entry[*] bi_ack_valid bi_take}]

# victim, worst 816.5 ps at u_slice_6/bi_data[65]
set_output_delay {*}$outside -max 870  [get_ports {bi_data[*] bi_valid}]
set_output_delay {*}$outside -min 0    [get_ports {bi_data[*] bi_valid}]
