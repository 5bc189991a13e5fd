# ============================================================================
# pdn.tcl
# sf_slice power grid
# ============================================================================

source flow/sf_slice/setup.tcl
load_stage 2_floorplan

# ---------------------------------------------------------------- supplies
# The slice sits on VDD_SF at the top; inside the block the supply is VDD.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cell grid
# M1 and M2 rails on every row, M5 and M6 straps over the whole core, and the
# block's supply pins on M6, where the top's VDD_SF via stacks land.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_stripe -grid core_grid -layer M6 -width $strap6_width -spacing $strap6_spacing \
    -pitch $strap6_pitch -offset [expr {$strap6_pitch / 2}]
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# ---------------------------------------------------------------- macro grid
# The macros' own supply runs on M4, which the core's M5 straps cross.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_pattern \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

run_hook after_pdn
save_stage 3_pdn
