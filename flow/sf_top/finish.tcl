# ============================================================================
# finish.tcl
# sf_top fill and final views
# ============================================================================

source flow/sf_top/setup.tcl
load_top_stage 6_fix 1

# ---------------------------------------------------------------- fill
# Rows exist only in the spine, so fill stays there.
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------- views
# The database and DEF are written before extraction, which would drop the
# router's patches.
save_stage 7_final 1
write_verilog -include_pwr_gnd $build_dir/7_final.pg.v
write_sdc $build_dir/7_final.sdc

run_hook after_finish

# ---------------------------------------------------------------- report
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
read_spef $build_dir/7_final.spef
report_stage 7_final
report_cell_classes 7_final
