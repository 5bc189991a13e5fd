# ============================================================================
# eco.tcl
# sf_slice repair on extracted wires after routing
# ============================================================================

source flow/sf_slice/setup.tcl

# The round times the fast corner alone, as sign-off does. With both corners
# in one session the port budgets count from a register between the two
# corners' mean arrivals, and hold at the reset port read 7 ps better than
# sign-off's. Setup is closed at the slow corner by the stages before.
set corners {fast}
load_stage 6_route 1

# ---------------------------------------------------------------- net records
# A net is routed again when any of its pins was added, removed, moved or
# resized, so its connections are recorded before and after the repair.
proc net_records {} {
    set records [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}

proc report_eco {label} {
    foreach corner $::corners {
        puts [format "eco: %-7s %-5s setup %8.1f ps  hold %8.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts [format "eco: %-7s limits: slew %d, capacitance %d, fanout %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# ---------------------------------------------------------------- extracted timing
# Without -for_timing the extraction only feeds write_spef, and the repair
# below would time the routed layout without its wires.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_eco before

# ---------------------------------------------------------------- repair
set before [net_records]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin

# Cells that the repair left as they were stay where they are, so that only
# new and resized cells move and few routed nets are opened.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set after [net_records]
set changed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: $changed nets to route again"

# ---------------------------------------------------------------- route again
global_route -end_incremental
if {$changed} {
    set top_layer [lindex [split $signal_layers -] 1]
    set bottom_layer [lindex [split $signal_layers -] 0]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/reports/6_eco.drc.rpt -verbose 0
}

run_hook after_eco
save_stage 6_eco

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_eco after
report_stage 6_eco
