# ============================================================================
# shift.sdc
# sf_top scan shift
# ============================================================================

# ---------------------------------------------------------------- clocks
# Both clocks shift at 100 MHz.
create_clock -name clk_sf -period 10000 [get_ports clk_sf]
create_clock -name hclk   -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path slew, every corner
set_max_transition -clock_path 90 [all_clocks]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro's Liberty is a typical-only view, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- mode
# Test mode holds the clamps open and bypasses the reset synchronisers, and
# shift holds every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- ports
# Every port gets the shift budget, against hclk if it belongs to the hclk
# side and against clk_sf otherwise. The resets are timed as ordinary inputs
# here, since test mode hands them straight to their registers. A delay
# counted from a reference pin can't be replaced later, so each port is
# named once.
source /opt/signoff/sdc.tcl
set on_sf   [at_mean_arrival clk_sf]
set on_hclk [at_mean_arrival hclk]
set hclk_inputs  [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hwdata[*] ahb_hready pwr_sf_ack scan_in[9]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq pwr_sf_req scan_out[9]}]
set hclk_names   [lmap port [concat $hclk_inputs $hclk_outputs] { get_full_name $port }]

set sf_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $hclk_names} {
        lappend sf_inputs $port
    }
}
set sf_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $hclk_names} {
        lappend sf_outputs $port
    }
}

set_input_delay  {*}$on_sf   -max 3000 $sf_inputs
set_input_delay  {*}$on_sf   -min 0    $sf_inputs
set_output_delay {*}$on_sf   -max 3000 $sf_outputs
set_output_delay {*}$on_sf   -min 0    $sf_outputs
set_input_delay  {*}$on_hclk -max 3000 $hclk_inputs
set_input_delay  {*}$on_hclk -min 0    $hclk_inputs
set_output_delay {*}$on_hclk -max 3000 $hclk_outputs
set_output_delay {*}$on_hclk -min 0    $hclk_outputs

# ---------------------------------------------------------------- crossings
source constraints/sf_top/crossings.sdc
