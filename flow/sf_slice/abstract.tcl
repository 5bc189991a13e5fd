# ============================================================================
# abstract.tcl
# sf_slice LEF and Liberty views for the top
# ============================================================================

source flow/sf_slice/setup.tcl

# One corner a session, so that each view gets its own clock-to-output.
set corner slow
if {[info exists ::env(SF_CORNER)]} {
    set corner $::env(SF_CORNER)
}
set corners [list $corner]
file mkdir $build_dir/abstract

# The constraints without set_driving_cell, which would otherwise count the
# clock port's driver into every arc of the view.
set abstract_sdc $build_dir/abstract/func_no_driver.sdc
set in  [open $sdc_file r]
set out [open $abstract_sdc w]
foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $out $line
    }
}
close $in
close $out
set sdc_file $abstract_sdc

read_views
read_db $build_dir/7_final.odb
set ::clock_tree_built 1
constrain
set_propagated_clock [all_clocks]
run_hook after_load

# ---------------------------------------------------------------- parasitics
source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/abstract/sf_slice_$corner.spef
read_spef $build_dir/abstract/sf_slice_$corner.spef

# ---------------------------------------------------------------- views
write_timing_model -corner $corner -library_name sf_slice_$corner $build_dir/abstract/sf_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/sf_slice.lef
}
