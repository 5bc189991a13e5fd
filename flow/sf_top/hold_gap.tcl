# ============================================================================
# hold_gap.tcl
# Hold slack by endpoint on the flow's or sign-off's parasitics
# ============================================================================

source flow/sf_top/setup.tcl

# One corner is loaded, as sign-off loads it, so that no slow delay leaks
# into the fast corner's clock paths.
set corners {fast}
read_top_views
read_db $build_dir/[setting SF_TOP_GAP_STAGE 7_final].odb
set ::clock_tree_built 1
constrain
set_grid_rc
set_propagated_clock [all_clocks]

set spef [setting SF_TOP_GAP_SPEF ""]
if {$spef eq ""} {
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    set source flow
} else {
    read_spef $spef
    set source signoff
}

# ---------------------------------------------------------------- endpoints
set out [open [setting SF_TOP_GAP_OUT $build_dir/reports/hold_gap.$source.txt] w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
    puts $out [format "%-90s %8.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $out
puts "hold_gap: $count endpoints within 40 ps on the $source parasitics"
