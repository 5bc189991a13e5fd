# ============================================================================
# check.tcl
# sf_slice placed design against its floorplan and scan targets
# ============================================================================

source flow/sf_slice/setup.tcl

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
set units [$block getDbUnitsPerMicron]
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

proc um {value} {
    global units
    expr {double($value) / $units}
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ---------------------------------------------------------------- outline
# The outline keeps the plan's aspect ratio within 0.1 and the utilization
# (cells, taps and macros over the core) within four points of the target.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$master isBlock]} {
        lappend macros $inst
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
set aspect      [expr {double([$die dx]) / [$die dy]}]

verdict utilization [expr {abs($utilization - $target_utilization) <= 0.04}] \
    [format "%.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
verdict aspect_ratio [expr {abs($aspect - $aspect_ratio) <= 0.1}] \
    [format "%.2f against %.2f" $aspect $aspect_ratio]

# ---------------------------------------------------------------- macros
# Each bank's macros stand at its own end with the pin edge towards the die
# centre, and no cell lies in a macro's halo.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set wrong_side {}
set wrong_face {}
foreach inst $macros {
    regexp $bank_of_macro [$inst getName] -> bank
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {($bank == 0) != ($middle < $centre_x)} {
        lappend wrong_side [$inst getName]
    }
    set pin_x [[lindex [[lindex [[lindex [[$inst getMaster] getMTerms] 0] getMPins] 0] getGeometry] 0] xMin]
    set pin_x [expr {[$inst getOrient] in {MY R180} ? [[$inst getMaster] getWidth] - $pin_x : $pin_x}]
    set pin_at_east [expr {$pin_x > [[$inst getMaster] getWidth] / 2}]
    if {$pin_at_east != ($bank == 0)} {
        lappend wrong_face [$inst getName]
    }
}
verdict macro_banks [expr {[llength $macros] % 2 == 0 && ![llength $wrong_side]}] \
    "[llength $macros] macros, wrong end: [llength $wrong_side] $wrong_side"
verdict macro_orientation [expr {![llength $wrong_face]}] \
    "pin edges facing away from the centre: [llength $wrong_face] $wrong_face"

set intruders 0
set halo_x [expr {round($macro_halo_x * $units)}]
set halo_y [expr {round($macro_halo_y * $units)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            break
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells in a macro halo"

# ---------------------------------------------------------------- ports
set off_edge {}
set high_layer {}
set top_level [[[$block getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] > [$die yMin]} {
                lappend off_edge [$term getName]
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_layer [$term getName]
            }
        }
    }
}
verdict port_edge [expr {![llength $off_edge]}] "ports off the $port_edge edge: [llength $off_edge] [lrange $off_edge 0 5]"
verdict port_layers [expr {![llength $high_layer]}] "ports above the top signal layer: [llength $high_layer]"

# ---------------------------------------------------------------- pin order
# Every port stands on the edge and layer that the pin file gives, in its
# order along the edge and at its offset from the clock pin.
set planned [dict create]
set in [open $pin_file r]
foreach line [split [read $in] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line interface port edge layer order offset
    dict set planned $port [list $edge $layer $order $offset]
}
close $in

set placed_pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {[$box yMin] <= [$die yMin]} {
        set edge bottom
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge left
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
    } else {
        set edge inside
    }
    set along [expr {$edge in {bottom top} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    lappend placed_pins [list [$term getName] $edge [[$box getTechLayer] getName] [expr {$along / 2.0 / $units}]]
}

set clock_along ""
foreach pin $placed_pins {
    if {[lindex $pin 0] eq $clock_port} {
        set clock_along [lindex $pin 3]
    }
}
set misplaced {}
set rank [dict create]
foreach pin [lsort -real -index 3 $placed_pins] {
    lassign $pin port edge layer along
    dict incr rank $edge
    if {![dict exists $planned $port]} {
        lappend misplaced "$port (not in the file)"
        continue
    }
    lassign [dict get $planned $port] planned_edge planned_layer planned_order planned_offset
    if {$edge ne $planned_edge || $layer ne $planned_layer || [dict get $rank $edge] != $planned_order
        || abs($along - $clock_along - $planned_offset) > 0.001} {
        lappend misplaced "$port ($edge $layer [dict get $rank $edge])"
    }
}
set unplaced [expr {[dict size $planned] - [llength $placed_pins]}]
verdict pin_order [expr {![llength $misplaced] && $unplaced == 0}] \
    "[llength $placed_pins] ports against [file tail $pin_file], misplaced: [llength $misplaced] [lrange $misplaced 0 3]"

# ---------------------------------------------------------------- routing layers
verdict routing_layers [expr {$top_level <= 6}] "signals end on [lindex [split $signal_layers -] 1]"
# The wires are read from the DEF's NETS section, because the database
# gives no access to a wire's shapes from Tcl.
set high_wires 0
set in_nets 0
set net_is_high 0
set def_in [open $def_file r]
while {[gets $def_in line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    if {[regexp {^\s*- } $line]} {
        set net_is_high 0
    }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+M(\d+)} $line] {
        if {$layer > $top_level && !$net_is_high} {
            set net_is_high 1
            incr high_wires
        }
    }
}
close $def_in
verdict routed_layers [expr {$high_wires == 0}] "$high_wires signal nets with wires above the top layer"

# ---------------------------------------------------------------- scan chain
# One chain from scan_in to scan_out through every flop, with no plain flop
# left and no chain ending on a synchroniser's first stage.
set plain_flops 0
set scan_total 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} { incr plain_flops }
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_total }
}
verdict scan_swap [expr {$plain_flops == 0}] "$plain_flops flops without scan, $scan_total scan flops"

# The chain may pass buffers and inverters that repair put on a flop's output.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set name [[$iterm getMTerm] getName]
            if {$name eq "SI"} {
                lappend found $inst
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port_net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq $port_net} { return 1 }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return 0
}

set net [[$block findBTerm $scan_in_port] getNet]
set visited 0
set last ""
set broken ""
while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { set broken "[llength $next] scan inputs after [$net getName]"; break }
    incr visited
    set last [lindex $next 0]
    set net [[$last findITerm QN] getNet]
    if {$visited > $scan_total} { set broken "a loop"; break }
}
set end_net [[$block findBTerm $scan_out_port] getNet]
set reaches_out [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] $end_net]}]
set ends_on_sync [expr {$last ne "" && [string match $sync_first_stage [$last getName]]}]
verdict scan_chain [expr {$broken eq "" && $visited == $scan_total && $reaches_out && !$ends_on_sync}] \
    "$visited of $scan_total flops from $scan_in_port, reaches $scan_out_port: $reaches_out $broken"

set enable_loads 0
set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach iterm [$enable_net getITerms] { incr enable_loads }
verdict scan_enable_tree [expr {$enable_loads < 64}] "$enable_loads loads on the $scan_enable_port port net"

puts "check: $failures failed"
exit [expr {$failures ? 1 : 0}]
