# ============================================================================
# sf_top.upf
# Power intent of sf_top with its eight slices
# ============================================================================

upf_version 2.1

# ---------------------------------------------------------------- supplies
# VDD feeds the top and stays on. VDD_SF feeds the eight slices and is
# switched by the package regulator, so the die has no power switch.
create_supply_port VDD    -direction in
create_supply_port VDD_SF -direction in
create_supply_port VSS    -direction in

create_supply_net VDD
create_supply_net VDD_SF
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SF -ports VDD_SF
connect_supply_net VSS    -ports VSS

create_supply_set SS_TOP -function {power VDD}    -function {ground VSS}
create_supply_set SS_SF  -function {power VDD_SF} -function {ground VSS}

# ---------------------------------------------------------------- top domain
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}

# ---------------------------------------------------------------- slices
# Each slice brings its own domain, PD_SLICE, whose supply pins are tied to
# VDD_SF and VSS.
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

foreach slice $slices {
    load_upf upf/sf_slice.upf -scope $slice
    connect_supply_net VDD_SF -ports $slice/VDD
    connect_supply_net VSS    -ports $slice/VSS
}

# ---------------------------------------------------------------- slice rail
# The regulator takes pwr_sf_req and answers on pwr_sf_ack, both on the
# always-on side. The rail counts as on only while both are high. While the
# request is raised and not yet acknowledged, or dropped and still
# acknowledged, the slices are held in reset behind closed clamps, so their
# state is taken as lost.
set_port_attributes -ports {pwr_sf_req} -receiver_supply SS_TOP
set_port_attributes -ports {pwr_sf_ack} -driver_supply   SS_TOP

add_power_state SS_TOP -supply \
    -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}

add_power_state SS_SF -supply \
    -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} \
                -logic_expr  {pwr_sf_req == 1'b1 && pwr_sf_ack == 1'b1}} \
    -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} \
                -logic_expr  {pwr_sf_req == 1'b0 || pwr_sf_ack == 1'b0} -simstate CORRUPT}

# ---------------------------------------------------------------- system states
# func and shift run with both rails on, sf_off with the slice rail off. The
# top is never off while the slices are on.
add_power_state PD_TOP -domain \
    -state {RUN -logic_expr {SS_TOP == ON}}

foreach slice $slices {
    add_power_state $slice/PD_SLICE -domain \
        -state {RUN -logic_expr {SS_SF == ON}} \
        -state {OFF -logic_expr {SS_SF == OFF}}
}

# ---------------------------------------------------------------- clamps
# The clamps are ordinary AND gates in the top, and an OR gate for bi_idle,
# already in the netlist, so no isolation cell is inserted. Each slice's
# clamp opens when its enable register's QN is high. test_mode also opens
# it, and test mode runs only with both rails on.
foreach slice $slices {
    set index  [string range $slice end end]
    set enable "u_power_ctrl.clamp\[$index\]\$_SDFFE_PP1P_/QN"

    set_isolation iso_$slice -domain $slice/PD_SLICE \
        -elements [list $slice] \
        -applies_to outputs \
        -isolation_supply_set SS_TOP \
        -location parent \
        -clamp_value 0 \
        -isolation_signal $enable \
        -isolation_sense low

    set_isolation iso_${slice}_idle -domain $slice/PD_SLICE \
        -elements [list $slice/bi_idle] \
        -applies_to outputs \
        -isolation_supply_set SS_TOP \
        -location parent \
        -clamp_value 1 \
        -isolation_signal $enable \
        -isolation_sense low

    # Both rails run at the same voltage.
    set_level_shifter no_shift_$slice -domain $slice/PD_SLICE -applies_to both -no_shift
}
