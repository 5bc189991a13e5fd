# ============================================================================
# check.tcl
# sf_top placed design against its floorplan, grid and scan targets
# ============================================================================

source flow/sf_top/setup.tcl

set def_file $build_dir/4_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts [format "check %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc overlaps {a b} {
    expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

# ---------------------------------------------------------------- slices
# Two rows of four: the north row in R0 with its port edge (the master's
# south edge) facing the spine, the south row mirrored, channels of at most
# 10 um between neighbours.
set slices [slice_insts]
set north {}
set south {}
foreach inst $slices {
    if {[$inst getOrient] eq "R0"} {
        lappend north $inst
    } elseif {[$inst getOrient] eq "MX"} {
        lappend south $inst
    }
}
verdict slice_rows [expr {[llength $slices] == 8 && [llength $north] == 4 && [llength $south] == 4}] \
    "[llength $slices] slices, [llength $north] in R0 and [llength $south] in MX"

lassign [spine_band] spine_y0 spine_y1
set facing 0
foreach inst $north {
    incr facing [expr {abs([um [[$inst getBBox] yMin]] - $spine_y1) < 1e-3}]
}
foreach inst $south {
    incr facing [expr {abs([um [[$inst getBBox] yMax]] - $spine_y0) < 1e-3}]
}
verdict port_edges [expr {$facing == 8}] \
    [format "%d slices with their port edge on the spine, %.2f to %.2f um" $facing $spine_y0 $spine_y1]

set widest 0.0
foreach row [list $north $south] {
    set boxes [lsort -integer -index 0 [lmap inst $row { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set gap [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
        set widest [expr {max($widest, $gap)}]
    }
}
verdict channels [expr {$widest > 0.0 && $widest <= 10.0}] [format "widest channel %.3f um" $widest]

# ---------------------------------------------------------------- keep-outs
# Cells stand only in the spine, never in a channel or over a slice.
set outside 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMin]] < $spine_y0 - 1e-3 || [um [$box yMax]] > $spine_y1 + 1e-3} {
        incr outside
    }
    if {![$master isFiller]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
verdict keep_outs [expr {$outside == 0}] "$outside cells outside the spine"

set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
verdict spine_utilization [expr {$utilization <= 60.0}] [format "%.1f%% of the spine's rows" $utilization]

# ---------------------------------------------------------------- interface cells
# Every cell that meets one slice's own nets stands within the interface
# band beside that slice.
set strays 0
set members 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set band [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] {
        incr members
        if {![overlaps [$inst getBBox] $band]} {
            incr strays
        }
    }
}
verdict interface_cells [expr {$members > 0 && $strays == 0}] "$strays of $members interface cells outside their band"

# ---------------------------------------------------------------- pins
# Every port stands where the pin order file puts it: on its group's edge
# and layer, within the group's span, and in the file's order along the
# edge. All pins are on M7 or below.
set column_x [lsort -real [lmap inst $north { um [[$inst getBBox] xMin] }]]
set die_width [um [$die xMax]]
set spine_mid [expr {($spine_y0 + $spine_y1) / 2.0}]

proc pin_span {anchor from to} {
    switch [lindex $anchor 0] {
        column { set origin [lindex $::column_x [lindex $anchor 1]] }
        centre { set origin [expr {$::die_width / 2.0}] }
        spine  { set origin $::spine_mid }
    }
    return [list [expr {$origin + $from}] [expr {$origin + $to}]]
}

set listed {}
set misplaced {}
set disordered {}
set high_layer {}
set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach group [read_pin_order $pin_order_file] {
    lassign $group header ports
    lassign $header name edge layer
    lassign [pin_span [lrange $header 3 end-2] [lindex $header end-1] [lindex $header end]] low high
    set previous -1e9
    foreach port $ports {
        lappend listed $port
        set term [$block findBTerm $port]
        if {$term eq "NULL" || [llength [$term getBPins]] != 1} {
            lappend misplaced $port
            continue
        }
        set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        switch $edge {
            north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position $x }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $x }
            west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position $y }
            default { set on_edge 0; set position 0 }
        }
        set on_layer [expr {[[$box getTechLayer] getName] eq $layer}]
        set in_span  [expr {$position >= $low - 0.5 && $position <= $high + 0.5}]
        if {!$on_edge || !$on_layer || !$in_span} {
            lappend misplaced $port
        }
        if {$position <= $previous} {
            lappend disordered $port
        }
        set previous $position
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend high_layer $port
        }
    }
}

set unlisted {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $listed} {
        lappend unlisted [$term getName]
    }
}
set repeated [expr {[llength $listed] - [llength [lsort -unique $listed]]}]
verdict pin_list [expr {![llength $unlisted] && !$repeated}] \
    "[llength $listed] ports listed, [llength $unlisted] unlisted [lrange $unlisted 0 5], $repeated repeated"
verdict pin_sides [expr {![llength $misplaced]}] "misplaced: [llength $misplaced] [lrange $misplaced 0 5]"
verdict pin_order [expr {![llength $disordered]}] "out of order: [llength $disordered] [lrange $disordered 0 5]"
verdict pin_layers [expr {![llength $high_layer]}] "above [lindex [split $signal_layers -] 1]: [llength $high_layer]"

# ---------------------------------------------------------------- routing layers
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set highest 0
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
    }
    if {$highest > $top_level} {
        incr high_wires
    }
}
verdict routing_layers [expr {$high_wires == 0}] "$high_wires signal nets with wires above [lindex [split $signal_layers -] 1]"

# ---------------------------------------------------------------- supply
# No VDD metal over a slice, VDD_SF metal over every slice, and every
# slice's VDD pin on VDD_SF.
set vdd_over 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        foreach inst $slices {
            if {[overlaps $box [$inst getBBox]]} {
                incr vdd_over
                break
            }
        }
    }
}
verdict vdd_over_slices [expr {$vdd_over == 0}] "$vdd_over VDD shapes over a slice"

set fed 0
foreach inst $slices {
    set pin [$inst findITerm VDD]
    set on_rail [expr {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq "VDD_SF"}]
    set covered 0
    foreach swire [[$block findNet VDD_SF] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [overlaps $box [$inst getBBox]]} {
                incr covered
            }
        }
    }
    incr fed [expr {$on_rail && $covered > 0}]
}
verdict slice_supply [expr {$fed == 8}] "$fed of 8 slices on VDD_SF with M7 straps over them"

set bumps {}
foreach net_name $grid_nets {
    set term [$block findBTerm $net_name]
    lappend bumps "$net_name [expr {$term eq "NULL" ? 0 : [llength [$term getBPins]]}]"
}
verdict bumps [expr {![string match "* 0*" [join $bumps ,]]}] [join $bumps ", "]

# ---------------------------------------------------------------- scan chains
# Chains 8 and 9 run from their scan_in bit to their scan_out bit and hold
# every scan flop of the top between them.
set scan_total 0
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} { incr plain_flops }
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_total }
}
verdict scan_swap [expr {$plain_flops == 0}] "$plain_flops flops without scan, $scan_total scan flops"

# Repair may have put buffers or inverters into a chain, so the walk goes
# on through every cell with one input and one output. It returns the next
# scan flop, or the port net if that comes first.
proc next_on_chain {net port_net} {
    set front [list $net]
    set seen 0
    while {[llength $front] && $seen < 256} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        incr seen
        if {$net eq $port_net} {
            return $port_net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            set signals [lsearch -all [lmap term [[$inst getMaster] getMTerms] { $term getSigType }] SIGNAL]
            if {[llength $signals] != 2} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend front [$out getNet]
                }
            }
        }
    }
    return ""
}

set chained 0
foreach {clock ports} $scan_chains {
    lassign $ports in_port out_port
    set port_net [[$block findBTerm $out_port] getNet]
    set net [[$block findBTerm $in_port] getNet]
    set visited 0
    set reaches 0
    while {$visited <= $scan_total} {
        set next [next_on_chain $net $port_net]
        if {$next eq $port_net} {
            set reaches 1
            break
        }
        if {$next eq ""} break
        incr visited
        set net [[$next findITerm QN] getNet]
    }
    verdict scan_chain_$clock [expr {$reaches && $visited > 0}] "$visited flops from $in_port, reaches $out_port: $reaches"
    incr chained $visited
}
verdict scan_cover [expr {$chained == $scan_total}] "$chained of $scan_total scan flops on a chain"

puts "check: $failures failed"
exit [expr {$failures ? 1 : 0}]
