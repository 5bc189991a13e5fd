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
if {$corner ne "slow"} {
    exit
}

# ---------------------------------------------------------------- port windows
# Each occupied layer is written as one obstruction, which would also cover
# the port pins on the port edge. The port layer's obstruction is opened over
# each pin from below the edge to the window top, widened by the spacing that
# the router keeps from an obstruction, so that the top reaches every pin in
# line on its own track. M6 stays covered, since the slice runs M6 wires along
# the edge.
set window_top     0.2
set window_spacing 0.072

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_layer_db [[ord::get_db_tech] findLayer $port_layer]
set edge_y [[$block getDieArea] yMin]
set top_dbu [expr {round($window_top * $units)}]
set spacing_dbu [expr {round($window_spacing * $units)}]

set windows {}
set columns [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $port_layer_db || [$box yMin] > $edge_y} continue
            lappend windows [list [expr {[$box xMin] - $spacing_dbu}] [expr {[$box xMax] + $spacing_dbu}]]
            dict lappend columns [[$bterm getNet] getName] [list [$box xMin] [$box xMax]]
        }
    }
}
set windows [lsort -integer -index 0 $windows]

set merged {}
foreach window $windows {
    lassign $window x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
        lappend merged [list $x0 $x1]
    }
}

# No metal of another net, and no grid strap, may lie under an opening. A
# pin's own net is allowed in its own column. Metal beside an opening stays
# under the obstruction, from which the router keeps its spacing.
proc in_opening {x0 x1 merged} {
    foreach window $merged {
        if {$x0 < [lindex $window 1] && $x1 > [lindex $window 0]} {
            return 1
        }
    }
    return 0
}

set intruders {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $port_layer_db || [$box yMin] >= $top_dbu} continue
                if {[in_opening [$box xMin] [$box xMax] $merged]} {
                    lappend intruders [$net getName]
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set own [expr {[dict exists $columns [$net getName]] ? [dict get $columns [$net getName]] : {}}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $port_layer_db} continue
        if {[$shape yMin] >= $top_dbu} continue
        if {![in_opening [$shape xMin] [$shape xMax] $merged]} continue
        set inside 0
        foreach column $own {
            if {[$shape xMin] >= [lindex $column 0] && [$shape xMax] <= [lindex $column 1]} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend intruders [$net getName]
        }
    }
}
set intruders [lsort -unique $intruders]
if {[llength $intruders]} {
    error "abstract: $port_layer of other nets under the port windows: [lrange $intruders 0 9]"
}

# ---------------------------------------------------------------- LEF
set lef_file $build_dir/abstract/sf_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set in [open $lef_file r]
set text [read $in]
close $in
set obs_start [string first "\n  OBS\n" $text]
set pattern "\n    LAYER $port_layer ;\n +RECT +(\\S+) +(\\S+) +(\\S+) +(\\S+) ;\n"
if {$obs_start < 0 || ![regexp -start $obs_start -indices $pattern $text span]} {
    error "abstract: no single $port_layer obstruction in $lef_file"
}
regexp -start $obs_start $pattern $text -> left bottom right top

set rects [list [list $left $window_top $right $top]]
set x $left
foreach window $merged {
    set x0 [expr {double([lindex $window 0]) / $units}]
    set x1 [expr {double([lindex $window 1]) / $units}]
    if {$x0 > $x} {
        lappend rects [list $x $bottom $x0 $window_top]
    }
    set x [expr {max($x, $x1)}]
}
if {$x < $right} {
    lappend rects [list $x $bottom $right $window_top]
}

set layer_text "\n    LAYER $port_layer ;\n"
foreach rect $rects {
    append layer_text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
}
set text [string replace $text [lindex $span 0] [lindex $span 1] $layer_text]
set out [open $lef_file w]
puts -nonewline $out $text
close $out
puts [format "abstract: %d port pins in %d windows on %s, no other net under them" \
    [llength $windows] [llength $merged] $port_layer]
