# ============================================================================
# common.tcl
# Loading, saving and reporting of layout stages
# ============================================================================

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# ---------------------------------------------------------------- hooks
proc run_hook {name} {
    if {[llength [info commands hook_$name]]} {
        hook_$name
    }
}

# ---------------------------------------------------------------- views
proc read_views {} {
    global tech_lef cell_lefs macro_lefs corners corner_tag vt_flavours macro_libs kit_dir

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }

    define_corners {*}$corners
    foreach corner $corners {
        set tag $corner_tag($corner)
        foreach vt $vt_flavours {
            foreach {kind suffix} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz
                                   SIMPLE 211120.lib.gz SEQ 220123.lib} {
                read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$suffix
            }
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Reads the constraints and the kit's wire values. The flow leaves scan_en
# free, so that shift paths get hold repair beside the functional ones.
proc constrain {} {
    global sdc_file kit_dir scan_enable_port dont_use_cells
    read_sdc $sdc_file
    unset_case_analysis [get_ports $scan_enable_port]
    source $kit_dir/setRC.tcl
    set_dont_use $dont_use_cells
    if {[info exists ::hold_cells]} {
        unset_dont_use $::hold_cells
    }
}

# ---------------------------------------------------------------- stages
# Stages after the clock tree time propagated clocks, and the port budgets
# then count from the tree's mean arrival.
proc load_stage {stage {tree_built 0}} {
    global build_dir
    read_views
    read_db $build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    constrain
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    run_hook after_load
}

proc save_stage {stage {with_def 0}} {
    global build_dir
    write_db $build_dir/$stage.odb
    if {$with_def} {
        write_def $build_dir/$stage.def
        write_verilog $build_dir/$stage.v
    }
}

# ---------------------------------------------------------------- reports
proc report_stage {stage} {
    global build_dir
    set file $build_dir/reports/$stage.txt
    file mkdir [file dirname $file]

    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }

    set out [open $file w]
    puts $out [format "%-24s %s" stage $stage]
    puts $out [format "%-24s %d" cells $cells]
    puts $out [format "%-24s %.1f" cell_area_um2 $cell_area]
    puts $out [format "%-24s %.1f" macro_area_um2 $macro_area]
    puts $out [format "%-24s %.1f" core_area_um2 $core_area]
    puts $out [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    foreach corner $::corners {
        puts $out [format "%-24s %.1f" setup_slack_${corner}_ps [worst_slack -max -corner $corner]]
        puts $out [format "%-24s %.1f" wns_${corner}_ps [expr {min(0.0, [worst_slack -max -corner $corner])}]]
        puts $out [format "%-24s %.1f" tns_${corner}_ps [total_negative_slack -max -corner $corner]]
        puts $out [format "%-24s %.1f" hold_${corner}_ps [worst_slack -min -corner $corner]]
    }
    close $out

    set late  [lindex $::corners 0]
    set early [lindex $::corners end]
    report_checks -path_delay max -group_path_count 20 -format end -corner $late > $build_dir/reports/$stage.setup_end.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner $late > $build_dir/reports/$stage.setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 -corner $early > $build_dir/reports/$stage.hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/$stage.limits.txt
}

# ---------------------------------------------------------------- router markers
# A few markers left in a crowded corner are cleared by routing the wires of
# their nets anew, with another seed each round. Returns the markers left.
proc clear_markers {markers drc_report bottom_layer top_layer seed} {
    set round 0
    while {$markers > 0 && $round < 2} {
        incr round
        set names {}
        set in [open $drc_report r]
        foreach line [split [read $in] \n] {
            foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
                lappend names $name
            }
        }
        close $in
        set names [lsort -unique $names]
        global_route -start_incremental
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -or_seed [expr {$seed + $round}] -output_drc $drc_report -verbose 0
        set markers [finish_route]
        puts "router: $markers markers left after routing [llength $names] nets anew"
    }
    return $markers
}
