# ============================================================================
# eco.tcl
# sf_top repair on extracted wires after routing
# ============================================================================

source flow/sf_top/setup.tcl

# The ECO runs once in each mode that needs repair: first under the
# functional constraints, then under shift's, where the scan ports keep
# their hold checks. Each run starts from the one before it.
set eco_in  [setting SF_TOP_ECO_IN 6_route]
set eco_out [setting SF_TOP_ECO_OUT 6_eco]
set functional [expr {$sdc_file eq "constraints/sf_top/func.sdc"}]

# The shift pass times the fast corner alone, as sign-off does. The port
# budgets count from the register whose clock arrival lies nearest to
# clk_sf's mean, and with both corners loaded that is the register nearest
# at both, whose fast-corner arrival lies well after the fast corner's own
# choice: every port path then reads that much more hold slack than
# sign-off gives it (runs/tp-rt9.rst).
if {!$functional} {
    set corners {fast}
}

# Port paths keep 24 ps more than the flow's hold margin there. The port
# budgets count from the register nearest clk_sf's mean arrival, and at the
# fast corner alone the flow put that mean 18.8 ps later than sign-off did
# on the first release 1.3 layout (350.5 against 331.7 ps), so it read the
# port paths 20 to 23 ps better: +16.1 against -7.1 ps from fab3_req_data[78]
# and +20.5 against -0.4 ps from rst_sf_n to its synchroniser. On the
# release 1.1 layout the gap was 5.0 ps.
set port_hold_margin [expr {$hold_margin + 24}]
load_top_stage $eco_in 1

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
# Extraction reaches timing only with -for_timing, and both passes repair on
# the extracted wires.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_eco before

# The general slew repair on extracted wires sharpens the edges of thousands
# of nets that run over the slices, and its buffers cost more setup slack
# than it had (+14.5 ps to -363 ps on the first column-stage layout). It is
# kept only where it costs no setup. Otherwise each net with a pin over its
# slew limit gets one strong buffer midway between its driver and its loads.
# Clock nets over the clock path limit on extracted wires get a stronger
# driver: a clock gate its ICGx4 twin and a tree buffer its BUFx12f twin.
# The pins are read from the timer's list of slew violators, whose limit
# tells a clock path from a data path.
set clock_path_slew_limit 90
proc strengthen_slow_clock_nets {limit} {
    set block [ord::get_db_block]
    set report $::build_dir/reports/clock_slew_violators.txt
    report_check_types -max_slew -violators > $report
    set in [open $report r]
    set lines [split [read $in] \n]
    close $in
    set replaced [dict create]
    foreach line $lines {
        if {![string match {*VIOLATED*} $line]} continue
        set pin [lindex $line 0]
        if {[lindex $line 1] > $limit} continue
        set slash [string last / $pin]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver "NULL"
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || [dict exists $replaced [$driver getName]]} continue
        set master [[$driver getMaster] getName]
        if {[regsub {^ICGx[0-9]+_} $master ICGx4_ stronger] || [regsub {^BUFx[0-9]+f?_} $master BUFx12f_ stronger]} {
            if {$stronger ne $master} {
                replace_cell [$driver getName] $stronger
                dict set replaced [$driver getName] 1
            }
        }
    }
    return [dict size $replaced]
}

set slew_buffer BUFx12f_ASAP7_75t_R

proc midway_buffers {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set in [open $report r]
    foreach line [split [read $in] \n] {
        if {![string match {*VIOLATED*} $line]} continue
        set pin [lindex $line 0]
        set slash [string last / $pin]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        # Clock nets are left to the clock gates' sizing above.
        if {[string match {*clk*} [[$iterm getNet] getName]] || [string match {clkbuf*} [$inst getName]]
            || [string match {ICG*} [[$inst getMaster] getName]]} continue
        dict set nets [[$iterm getNet] getName] 1
    }
    close $in
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getLocation]
            } else {
                lappend loads [[$iterm getInst] getLocation]
            }
        }
        if {$driver eq {} || ![llength $loads]} continue
        set x 0.0
        set y 0.0
        foreach load $loads {
            set x [expr {$x + [lindex $load 0]}]
            set y [expr {$y + [lindex $load 1]}]
        }
        set x [expr {([lindex $driver 0] + $x / [llength $loads]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([lindex $driver 1] + $y / [llength $loads]) / 2.0 / [$block getDbUnitsPerMicron]}]
        insert_buffer -buffer_cell $::slew_buffer -net $name -location [list $x $y] \
            -buffer_name slew_buffer -net_name slew_net
    }
    return [dict size $nets]
}

# ---------------------------------------------------------------- port hold cells
# In the shift pass each port path under the margin gets delay cells of its
# own, in front of its endpoint pin, so that no other path is slowed. The
# repair's hold pass timed at the fast corner alone buffered 223 paths up to
# 21.5 ps where 5 endpoints were under a 7 ps margin (runs/tp-rt9.rst).
# Each cell is taken for a shortfall up to the figure after it, in ps, about
# its delay at the fast corner; HB4xp67 beyond, and the rounds add more.
set port_delay_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 22 HB3xp67_ASAP7_75t_R 32 HB4xp67_ASAP7_75t_R}
proc port_hold_cells {margin rounds} {
    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set short {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
            lappend short [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
        }
        if {![llength $short]} {
            break
        }
        foreach item $short {
            lassign $item pin slack
            set need [expr {$margin - $slack}]
            set cell [lindex $::port_delay_cells end]
            foreach {candidate reach} [lrange $::port_delay_cells 0 end-1] {
                if {$need <= $reach} {
                    set cell $candidate
                    break
                }
            }
            lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
                -buffer_name port_hold -net_name port_hold_net
            puts [format "eco: port hold round %d: %s at %.1f ps gets %s" $round $pin $slack $cell]
            incr inserted
        }
    }
    set worst [worst_slack -min]
    puts [format "eco: %d port hold cells, worst port hold %.1f ps" $inserted $worst]
    return $inserted
}

# ---------------------------------------------------------------- repair
# The functional pass repairs in up to two rounds, each routed and extracted
# again, since the second route of a few thousand nets can take back the
# few picoseconds that the first repair gained. Setup repair aims at a small
# margin for the same reason.
set eco_setup_margin 5
set rounds [expr {$functional ? 2 : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        set open 0
        foreach corner $corners {
            if {[worst_slack -max -corner $corner] < $setup_margin || [worst_slack -min -corner $corner] < 0} {
                set open 1
            }
        }
        if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
            set open 1
        }
        if {!$open} break
    }
    set before [net_records]
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # A port that switches must meet a buffer or an inverter first, so that its
    # load and drive are the ones that its budget assumes. Placement leaves a few
    # ports wired straight to logic (a clamp gate, a slice pin, a scan flop), and
    # these get their buffer here.
    set port_buffers 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        set plain 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match TIE* $master]} {
                set plain 0
                break
            }
            if {![string match BUF* $master] && ![string match INV* $master]} {
                set plain 1
            }
        }
        if {$plain} {
            insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
            incr port_buffers
        }
    }
    puts "eco: $port_buffers port buffers"

    # Setup repair runs only where setup fails, since on a met clock it trades
    # the slack in hand for area and reopens thousands of routed nets.
    global_route -start_incremental
    if {$functional} {
        puts "eco: [strengthen_slow_clock_nets $clock_path_slew_limit] clock drivers strengthened"
        set_dont_use $weak_repeaters
        set late [lindex $corners 0]
        set setup_before [worst_slack -max -corner $late]
        begin_trial
        repair_design
        set setup_after [worst_slack -max -corner $late]
        if {$setup_after < min($setup_before, $setup_margin)} {
            end_trial -undo
            report_check_types -max_slew -violators > $build_dir/reports/$eco_out.slew.txt
            set buffered [midway_buffers $build_dir/reports/$eco_out.slew.txt]
            puts [format "eco: slew repair taken back (setup %.1f to %.1f ps), %d nets buffered midway" \
                $setup_before $setup_after $buffered]
        } else {
            end_trial -keep
        }
        foreach corner $corners {
            if {[worst_slack -max -corner $corner] < $setup_margin} {
                repair_timing -setup -setup_margin $eco_setup_margin
                break
            }
        }
        unset_dont_use $weak_repeaters
    }

    # The shift pass repairs the hold of paths from the ports alone, since only
    # the ports' checks differ in shift. Any other change there would spend
    # functional setup slack, which its session cannot see, and with scan enable
    # left free it also times functional paths against the shift budgets.
    if {!$functional} {
        set_false_path -hold -from [all_registers]
        port_hold_cells $port_hold_margin 6
    } else {
        repair_hold
    }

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
        set drc_report $build_dir/reports/$eco_out.drc.rpt
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $drc_report -verbose 0
        set markers [finish_route]
        puts "eco: $markers markers left"

        set markers [clear_markers $markers $drc_report $bottom_layer $top_layer 3]
        if {$markers > 0} {
            error "eco: $markers router markers left"
        }
    }
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    report_eco "round $round"
}

run_hook after_eco
save_stage $eco_out
report_eco after
report_stage $eco_out
report_cell_classes $eco_out
