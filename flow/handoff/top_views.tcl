# ============================================================================
# top_views.tcl
# sf_top Liberty by corner and LEF abstract
# ============================================================================

source flow/sf_top/setup.tcl

set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_LEVEL_DIR)
set work_dir $::env(HANDOFF_WORK)
set spef     $::env(HANDOFF_SPEF)
file mkdir $out_dir $work_dir

# One corner a session, so that the fast view gets its own clock-to-output.
set corners [list $corner]
set corner_tag(typical) TT
set slice_lib(typical) $slice_dir/sf_slice_typical.lib

# ---------------------------------------------------------------- constraints
# As for the slice's views, set_driving_cell is left out, because it would
# count the clock port's driver into every arc of the model.
set model_sdc $work_dir/sf_top_func_no_driver_$corner.sdc
set in  [open $sdc_file r]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $out $line
    }
}
close $in
close $out
set sdc_file $model_sdc

# ---------------------------------------------------------------- load
read_top_views
read_db $build_dir/7_final.odb
set ::clock_tree_built 1
constrain
set_grid_rc
set_propagated_clock [all_clocks]
run_hook after_load
read_spef $spef

# ---------------------------------------------------------------- Liberty
write_timing_model -corner $corner -library_name sf_top_$corner $out_dir/sf_top_$corner.lib
if {$corner ne "slow"} {
    exit
}

# ---------------------------------------------------------------- openings
# The abstract blocks each occupied layer over the whole die, which would
# also cover the pins. Each pin gets an opening in its layer's obstruction,
# grown by the layer's minimum spacing and carried out past the die edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set openings [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grow  [$layer getSpacing]
            set x0 [expr {[$box xMin] - $grow}]
            set y0 [expr {[$box yMin] - $grow}]
            set x1 [expr {[$box xMax] + $grow}]
            set y1 [expr {[$box yMax] + $grow}]
            if {[$box xMin] <= [$die xMin]} { set x0 -1000000 }
            if {[$box yMin] <= [$die yMin]} { set y0 -1000000 }
            if {[$box xMax] >= [$die xMax]} { set x1 [expr {[$die xMax] + 1000000}] }
            if {[$box yMax] >= [$die yMax]} { set y1 [expr {[$die yMax] + 1000000}] }
            dict lappend openings [$layer getName] [list $x0 $y0 $x1 $y1]
        }
    }
}

# A rectangle less a set of holes, cut into columns at every hole edge.
# Neighbouring columns with the same rows are joined again.
proc subtract_holes {rect holes} {
    lassign $rect rx0 ry0 rx1 ry1
    set edges [list $rx0 $rx1]
    set inside {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx1 <= $rx0 || $hx0 >= $rx1 || $hy1 <= $ry0 || $hy0 >= $ry1} continue
        set hole [list [expr {max($hx0, $rx0)}] [expr {max($hy0, $ry0)}] \
                       [expr {min($hx1, $rx1)}] [expr {min($hy1, $ry1)}]]
        lappend inside $hole
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]

    set columns {}
    foreach xa [lrange $edges 0 end-1] xb [lrange $edges 1 end] {
        set cuts {}
        foreach hole $inside {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $xa && $hx1 >= $xb} {
                lappend cuts [list $hy0 $hy1]
            }
        }
        set rows {}
        set y $ry0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cy0 cy1
            if {$cy0 > $y} {
                lappend rows [list $y $cy0]
            }
            set y [expr {max($y, $cy1)}]
        }
        if {$y < $ry1} {
            lappend rows [list $y $ry1]
        }
        if {[llength $columns] && [lindex $columns end 2] eq $rows} {
            lset columns end 1 $xb
        } else {
            lappend columns [list $xa $xb $rows]
        }
    }

    set rects {}
    foreach column $columns {
        lassign $column xa xb rows
        foreach row $rows {
            lappend rects [list $xa [lindex $row 0] $xb [lindex $row 1]]
        }
    }
    return $rects
}

# ---------------------------------------------------------------- LEF
set raw_lef $work_dir/sf_top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set in [open $raw_lef r]
set text [read $in]
close $in

set obs_start [string first "\n  OBS\n" $text]
set obs_end   [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
    error "top_views: no obstruction section in $raw_lef"
}
set obs_text [string range $text [expr {$obs_start + 1}] $obs_end]

set layers {}
set current ""
foreach line [split $obs_text \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
        set current $name
        lappend layers $name
        dict set layer_rects $name {}
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
        dict lappend layer_rects $current [lmap value [list $a $b $c $d] { expr {round($value * $units)} }]
    }
}

set new_obs "  OBS\n"
set opened 0
foreach name $layers {
    set rects [dict get $layer_rects $name]
    if {[dict exists $openings $name]} {
        if {[llength $rects] != 1} {
            error "top_views: $name has [llength $rects] obstructions, where one over the die was expected"
        }
        set rects [subtract_holes [lindex $rects 0] [dict get $openings $name]]
        incr opened [llength [dict get $openings $name]]
    }
    append new_obs "    LAYER $name ;\n"
    foreach rect $rects {
        append new_obs [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect { expr {double($value) / $units} }]]
    }
}

set text [string replace $text [expr {$obs_start + 1}] $obs_end $new_obs]
set lef_file $out_dir/sf_top.lef
set out [open $lef_file w]
puts -nonewline $out $text
close $out
puts [format "top_views: %d pin shapes opened in the obstructions of %s" $opened [lsort [dict keys $openings]]]
