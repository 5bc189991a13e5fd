# ============================================================================
# setup.tcl
# sf_top layout settings by stage
# ============================================================================

set design    sf_top
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build_dir $build_root/sf_top
set kit_dir   $::env(FLOW_HOME)/platforms/asap7

source flow/lib/common.tcl
source flow/lib/scan.tcl
source tools/top_hooks.tcl

# A trial can point the top at other inputs (an earlier slice abstract, say)
# through the environment. The defaults are the flow's own outputs.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set build_dir [setting SF_TOP_BUILD $build_dir]

# ---------------------------------------------------------------- views
set tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set vt_flavours {RVT LVT SLVT}

# The slice's views come from its own flow, one Liberty file a corner.
set slice_master sf_slice
set slice_dir  [setting SF_SLICE_VIEWS $build_root/sf_slice/abstract]
set macro_lefs [list [setting SF_SLICE_LEF $slice_dir/sf_slice.lef]]
set macro_libs {}
set slice_lib(slow) $slice_dir/sf_slice_slow.lib
set slice_lib(fast) $slice_dir/sf_slice_fast.lib

# ---------------------------------------------------------------- synthesis
set netlist  [setting SF_TOP_NETLIST $build_root/synth/sf_top/sf_top.v]
set sdc_file [setting SF_TOP_SDC constraints/sf_top/func.sdc]

set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF*}

# The HB delay cells match *xp* and are freed for hold repair alone. At the
# fast corner HB4xp67 delays about 34 ps in the width of a BUFx4, where a
# BUFx2 gives 13 ps. Freed for every repair, they were taken as repeaters
# too (979 HB1xp67 on long wires and slow pins in one trial layout).
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ---------------------------------------------------------------- floorplan
# Slice origins lie on a common multiple of the site width and the M3, M4
# and M5 pitches, so every copy's pins land on the top's tracks.
set site_name      asap7sc7p5t
set place_step     0.432
set channel_width  8.0
set edge_margin    2.2

# The spine is sized from the nets of the western slices, which all run
# along it to the router at the centre, at 70% of the M4 and M6 tracks.
# M2 carries the overflow. It is never lower than 40 um, which leaves the
# router 18 um between the two rows' interface bands.
set spine_layers    {M4 M6}
set spine_track_use 0.7
set spine_min       40.0

# Rows stop two rows short of each slice, to keep the rails clear of the
# slices' grid.
set row_gap_rows   2
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# Clamps and interface registers stay in a band of the spine beside their
# slice's port edge.
set interface_depth 10.8

# Each column's second broadcast stage stands in a box this wide at the
# middle of its column, between the interface bands.
set column_stage_width 60.0

# ---------------------------------------------------------------- power grid
set grid_nets          {VDD VDD_SF VSS}
set rail_width         0.018
set strap5_width       0.12
set strap5_spacing     0.072
set strap5_pitch       5.4
set strap5_offset      0.300
set strap6_width       0.288
set strap6_spacing     0.096
set strap6_pitch       10.8
set strap6_offset      2.0

# The upper grid is drawn by band: M7 takes it down to the slices' M6 pins,
# M8 and M9 carry it from the bumps. An IR run on the first grid put most of
# the drop in the lateral flow along M8 and M9, so both are denser than M7.
# M8 stays within its 2 um width limit, and the M9 pair divides the bump
# pitch by an odd number, so one power strap in every bump pitch still lies
# midway between bump columns and bridges the spine.
set strap7_width       0.288
set strap7_pair        10.8
set strap8_width       2.0
set strap8_pair        6.25
set strap9_width       1.75
set strap9_pair        [expr {50.0 / 9}]
set band_gap           1.0

set bump_pitch         50.0
set bump_pad           16.0
set bridge_offset      25.0

# Via arrays between M6 and M7 and between M8 and M9 take cut pitches wider
# than the grid generator's defaults, which break the kit's via rules there.
set cut_pitch_6_7      {0.34 0.08}
set cut_pitch_8_9      0.114

# ---------------------------------------------------------------- pins
# Edge, layer and order of every port stand in the pin order file. Pins on
# M7 keep this far from the centre line of an M7 power strap.
set pin_order_file     flow/sf_top/pin_order.txt
set pin_depth          0.084
set pin_strap_keep     0.30
set clock_ports        {clk_sf hclk}

# ---------------------------------------------------------------- scan
# Chain 8 holds the top's clk_sf flops and chain 9 its hclk flops.
set scan_enable_port   scan_en
set scan_chains        {clk_sf {scan_in[8] scan_out[8]} hclk {scan_in[9] scan_out[9]}}
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage   {*meta*}
set scan_row_bin       2.16

# ---------------------------------------------------------------- placement
set signal_layers      M1-M7
set clock_layers       M2-M7
set place_density      0.55
set setup_margin       0
set port_buffer        BUFx4_ASAP7_75t_R

# A net is long when its pins span more than this, and it then keeps to the
# layers given, horizontal runs on M4 and M6. Repeaters go in at the spacing
# below, and every setup repair leaves out the small buffers and inverters,
# which it prefers but which leave slews of 80 to 100 ps on wires of this
# length. Hold repair may still use them.
set long_net_span      120.0
set long_net_layers    M4-M7
set repeater_spacing   150
set weak_repeaters     {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* INVx1_ASAP7_75t_* INVx2_ASAP7_75t_* INVx3_ASAP7_75t_*}
# Synthesis may take its tie cells from any flavour, so every flavour's
# ties are split, one for each load.
set tie_pins {}
foreach flavour {R L SL} {
    lappend tie_pins TIELOx1_ASAP7_75t_$flavour/L TIEHIx1_ASAP7_75t_$flavour/H
}

# ---------------------------------------------------------------- clock tree
# clk_sf enters at the centre of the south edge and reaches the spine through
# the channel between columns 1 and 2. The tree is estimated on M5, where it
# is routed, not by the kit's mean figure, and is balanced to the insertion
# delay that each slice's view states at its clock pin. Its buffers are LVT,
# which cuts the delay of each level by about a fifth at the slow corner for
# a few microwatts of leakage.
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_wire_layer       M5
set max_clock_slew         60
set clock_cluster_size     12
set clock_cluster_diameter 25
# Hold repair aims 7 ps above the constraints' own 8 ps of uncertainty. On
# the release 1.0 layout the flow's extraction read the fast corner's hold
# slack of 6,847 endpoints within 40 ps at most 6.7 ps higher than
# sign-off's parasitics did (median 0.6 ps, 99th percentile 3.2 ps).
set hold_margin            7

# ---------------------------------------------------------------- routing
# M2 takes part of the spine's long wiring beside M4 and M6.
set layer_adjustment   {M2 0.3 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set fill_cells         {}
foreach flavour {R L SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${kind}_ASAP7_75t_$flavour
    }
}

# The kit's wire values stop at M7. M8 and M9 take M7's sheet resistance
# (0.401 ohm a square at their 0.04 um width), as sign-off does.
set grid_layer_resistance {M8 1.0e-2 M9 1.0e-2}

# The pin order file as a list of groups, each a header {name edge layer
# span...} and its ports in order, with buses written out bit by bit.
proc read_pin_order {file} {
    set groups {}
    set group {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[lindex $line 0] eq "group"} {
            if {[llength $group]} {
                lappend groups $group
            }
            set group [list [lrange $line 1 end] {}]
            continue
        }
        foreach word $line {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
                set step [expr {$first > $last ? -1 : 1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lset group 1 end+1 "$base\[$bit\]"
                }
            } else {
                lset group 1 end+1 $word
            }
        }
    }
    close $handle
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# M7 straps stand in pairs from 2 um inside the west edge, each on an M7
# track. The grid and the pin placement both take their centres from here.
proc m7_strap_centres {die_width} {
    set pitch  [um [[[ord::get_db_tech] findLayer M7] getPitchX]]
    set offset 0.016
    set centres {}
    for {set x 2.0} {$x < $die_width - 2.0} {set x [expr {$x + $::strap7_pair}]} {
        lappend centres [list [expr {round(($x - $offset) / $pitch) * $pitch + $offset}] ground]
        set power_x [expr {round(($x + $::strap7_pair / 2.0 - $offset) / $pitch) * $pitch + $offset}]
        if {$power_x < $die_width - 2.0} {
            lappend centres [list $power_x power]
        }
    }
    return $centres
}

# ---------------------------------------------------------------- loading
# The slice's Liberty differs by corner, so it is read beside the kit's
# views of each corner, before the design that instantiates it.
proc read_top_views {} {
    read_views
    foreach corner $::corners {
        read_liberty -corner $corner $::slice_lib($corner)
    }
}

proc load_top_stage {stage {tree_built 0}} {
    read_top_views
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    constrain
    set_grid_rc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    run_hook after_load
    run_hook top_estimates
}

proc set_grid_rc {} {
    foreach {layer resistance} $::grid_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# Half perimeter of the box around a net's pins, in um.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Cells by class, for the run records. Repair names its cells by kind
# (load_slew, rebuffer, hold) and the tree builder its own (clkbuf), so the
# class follows the name where the master alone can't tell.
proc cell_class {inst} {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    switch -glob -- $master {
        TAPCELL* { return taps }
        TIE*     { return ties }
        FILLER*  -
        DECAP*   { return fill }
    }
    if {[[$inst getMaster] isBlock]} {
        return slices
    }
    if {[regexp {^(clkbuf|clkload|clkinv|cts)} $name]} {
        return clock_tree
    }
    if {[string match hold* $name] || [string match HB* $master]} {
        return hold
    }
    if {[string match BUF* $master] || ([string match INV* $master] && [regexp {^(rebuffer|load_slew|split|wire|port_buffer)} $name])} {
        return repeaters
    }
    return logic
}

proc report_cell_classes {stage} {
    set counts [dict create logic 0 repeaters 0 clock_tree 0 hold 0 ties 0 taps 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set class [cell_class $inst]
        if {$class in {fill slices}} continue
        dict incr counts $class
    }
    file mkdir $::build_dir/reports
    set file [open $::build_dir/reports/$stage.cells.txt w]
    set total 0
    dict for {class count} $counts {
        puts $file [format "%-12s %7d" $class $count]
        incr total $count
    }
    puts $file [format "%-12s %7d" total $total]
    close $file
    puts "cells: $stage [join [dict values $counts] { }] (logic repeaters clock_tree hold ties taps), $total in all"
}

# Buffers that stand alone between a port and its logic. Setup repair on
# estimated wires may remove them, and the ECO must then put them back on
# routed wires, where one trial lost 28 ps of setup to 123 of them.
proc hold_port_buffers {keep} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $keep
        }
    }
}

# The hook may add the router's own options to the hold repair.
proc repair_hold {} {
    set ::hold_repair_options {}
    run_hook top_hold_repair
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
    set_dont_use $::hold_delay_cells
}

proc report_slack {label} {
    foreach corner $::corners {
        puts [format "slack: %-26s %-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc slice_insts {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }]
}

# The spine lies between the south row's top edge and the north row's
# bottom edge.
proc spine_band {} {
    set block [ord::get_db_block]
    set y0 0.0
    set y1 [um [[$block getDieArea] yMax]]
    foreach inst [slice_insts] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set y0 [expr {max($y0, [um [$box yMax]])}]
        } else {
            set y1 [expr {min($y1, [um [$box yMin]])}]
        }
    }
    return [list $y0 $y1]
}

# ---------------------------------------------------------------- clock drivers
# The tree builder keeps the RTL's ICGx1 cells, which cannot drive the wire
# to a sub-tree that placement left a few tens of microns away, and routing
# detours in the crowded spine can leave a tree buffer's wire too slow. The
# driver of each clock net with a pin over the limit becomes its ICGx4 or
# BUFx12f twin, which the repairs may not choose themselves. Returns the
# drivers replaced.
proc strengthen_clock_drivers {limit} {
    set block [ord::get_db_block]
    set replaced [dict create]
    foreach pin [get_pins -hierarchical -quiet -filter "is_clock == 1" *] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} continue
        set name [get_full_name $pin]
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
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
