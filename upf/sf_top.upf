# ============================================================================
# sf_top.upf
# Power intent of sf_top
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

# ---------------------------------------------------------------- domains
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

create_power_domain PD_TOP -include_scope      -supply {primary SS_TOP}
create_power_domain PD_SF  -elements $slices   -supply {primary SS_SF}

# ---------------------------------------------------------------- supply states
add_power_state SS_TOP -supply \
    -state ON  {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}

add_power_state SS_SF -supply \
    -state ON  {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# ---------------------------------------------------------------- system states
# The modes func and shift run with both rails on, sf_off with the slice
# rail off. The top is never off while the slices are on.
add_power_state PD_TOP -domain \
    -state RUN {-logic_expr {SS_TOP == ON}}

add_power_state PD_SF -domain \
    -state RUN {-logic_expr {SS_SF == ON}} \
    -state OFF {-logic_expr {SS_SF == OFF}}

# ---------------------------------------------------------------- isolation
# Every slice output is clamped in the top to its idle value while the
# slice's clamp is closed. The clamps are ordinary gates of sf_clamp in the
# RTL (one instance u_clamp_N beside each slice), enabled by the inverse of
# its pass signal, which test_mode holds open. These strategies describe
# those gates, and no isolation cell is inserted.
foreach slice $slices {
    set index [string range $slice end end]

    set_isolation iso_${slice} -domain PD_SF \
        -elements [list $slice] \
        -applies_to outputs \
        -isolation_supply_set SS_TOP \
        -location parent \
        -clamp_value 0 \
        -isolation_signal u_clamp_${index}/pass \
        -isolation_sense low

    # bi_idle reads as idle, high, while the slice is off.
    set_isolation iso_${slice}_idle -domain PD_SF \
        -elements [list $slice/bi_idle] \
        -applies_to outputs \
        -isolation_supply_set SS_TOP \
        -location parent \
        -clamp_value 1 \
        -isolation_signal u_clamp_${index}/pass \
        -isolation_sense low
}

# ---------------------------------------------------------------- level shifting
# Both rails run at the same voltage.
set_level_shifter no_shift_sf -domain PD_SF -applies_to both -no_shift
