# ============================================================================
# sf_slice.upf
# Power intent of the hardened slice
# ============================================================================

upf_version 2.1

# ---------------------------------------------------------------- supplies
# The slice has one rail. At the top its VDD pin is on VDD_SF.
create_supply_port VDD -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_SLICE -function {power VDD} -function {ground VSS}

# ---------------------------------------------------------------- domain
create_power_domain PD_SLICE -include_scope -supply {primary SS_SLICE}

add_power_state SS_SLICE -supply \
    -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
    -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# ---------------------------------------------------------------- boundary
# The slice holds no isolation of its own. The parent clamps its outputs and
# holds slice_rst_n and req_valid low while the rail is off.
set_port_attributes -elements {.} -applies_to inputs  -receiver_supply SS_SLICE
set_port_attributes -elements {.} -applies_to outputs -driver_supply SS_SLICE
