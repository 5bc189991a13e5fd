# ============================================================================
# hold_causes.tcl
# Hold cells of a routed top traced to their paths' causes
# ============================================================================

source flow/sf_top/setup.tcl

# One corner is loaded, with sign-off's parasitics, as sign-off times it.
set corners {fast}
read_top_views
read_db $build_dir/[setting SF_TOP_CAUSES_STAGE 7_final].odb
set ::clock_tree_built 1
constrain
set_grid_rc
set_propagated_clock [all_clocks]
read_spef [setting SF_TOP_CAUSES_SPEF build/signoff/sf_top/parasitics/FF.spef]

set block [ord::get_db_block]

# ---------------------------------------------------------------- hold cells to endpoints
# A hold cell's chain is followed through further hold cells to the pins
# that it delays.
proc hold_endpoints {inst} {
    set pins {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach out [$cell getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach load [[$out getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[string match hold* [$next getName]]} {
                    lappend queue $next
                } else {
                    lappend pins "[$next getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    return $pins
}

proc pin_class {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [string range $name [expr {$slash + 1}] end]
    if {[[$inst getMaster] isBlock]} { return slice_pin }
    if {$term eq "SI"} { return scan_input }
    if {$term eq "D"} { return data_input }
    return other
}

set hold_cells {}
set endpoint_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    lappend hold_cells $inst
    foreach pin [hold_endpoints $inst] {
        dict lappend endpoint_cells $pin [$inst getName]
    }
}

# ---------------------------------------------------------------- clock paths
# The clock tree above a register, as the cells that drive its clock pin,
# nearest first.
proc clock_ancestors {inst_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set term [expr {[[$inst getMaster] isBlock] ? "clk_sf" : "CLK"}]
    set iterm [$inst findITerm $term]
    set chain {}
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver "NULL"
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        lappend chain [$driver getName]
        set iterm "NULL"
        foreach candidate [$driver getITerms] {
            set name [[$candidate getMTerm] getName]
            if {[$candidate isInputSignal] && $name in {A CLK}} {
                set iterm $candidate
            }
        }
    }
    return $chain
}

proc output_arrival {inst_name edge} {
    set inst [[ord::get_db_block] findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins "$inst_name/[[$iterm getMTerm] getName]"] arrival_${edge}_rise]
        }
    }
    return 0.0
}

proc clock_pin_arrival {inst_name edge} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set term [expr {[[$inst getMaster] isBlock] ? "clk_sf" : "CLK"}]
    return [get_property [get_pins $inst_name/$term] arrival_${edge}_rise]
}

proc gated {chain} {
    foreach name $chain {
        if {[string match ICG* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------- each endpoint's worst hold path
# Cause, by the first rule that holds:
#   slice_boundary   one end is a slice, so the path rests on the balance of
#                    the tree to the slice's insertion delay
#   gated_subtree    the two clock paths part above a clock gate
#   across_leaves    the two clock paths part at a tree buffer
#   within_leaf      both registers hang on one leaf net, and the path is
#                    shorter than the register's hold time
#   port             the path starts at a port, whose budget counts from the
#                    tree's mean arrival
# An endpoint without a hold path in this mode (a clock gate's enable, say)
# is counted as no_hold_path.
set rows {}
set causes [dict create]
set units [$block getDbUnitsPerMicron]
dict for {pin cells} $endpoint_cells {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1] 0]
    if {$path eq ""} {
        dict incr causes "[pin_class $pin] no_hold_path" [llength $cells]
        continue
    }
    set capture_pin [get_full_name [get_property $path endpoint_clock_pin]]
    set capture [string range $capture_pin 0 [expr {[string last / $capture_pin] - 1}]]
    set start [get_full_name [get_property $path startpoint]]
    if {[$block findInst $start] eq "NULL"} {
        set launch [string range $start 0 [expr {[string last / $start] - 1}]]
    } else {
        set launch $start
    }
    if {[$block findInst $launch] eq "NULL"} {
        set cause port
        set common -
        set skew 0.0
        set launch_arrival 0.0
        set capture_arrival [clock_pin_arrival $capture max]
    } else {
        set launch_chain  [clock_ancestors $launch]
        set capture_chain [clock_ancestors $capture]
        set common -
        foreach name $launch_chain {
            if {$name in $capture_chain} {
                set common $name
                break
            }
        }
        set launch_arrival  [clock_pin_arrival $launch min]
        set capture_arrival [clock_pin_arrival $capture max]
        set crpr 0.0
        if {$common ne "-"} {
            set crpr [expr {[output_arrival $common max] - [output_arrival $common min]}]
        }
        set skew [expr {$capture_arrival - $launch_arrival - $crpr}]
        set launch_below  [lrange $launch_chain 0 [expr {[lsearch $launch_chain $common] - 1}]]
        set capture_below [lrange $capture_chain 0 [expr {[lsearch $capture_chain $common] - 1}]]
        if {[[[$block findInst $launch] getMaster] isBlock] || [[[$block findInst $capture] getMaster] isBlock]} {
            set cause slice_boundary
        } elseif {$common eq "-"} {
            set cause other_clock
        } elseif {[gated $launch_below] || [gated $capture_below]} {
            set cause gated_subtree
        } elseif {[llength $launch_below] || [llength $capture_below]} {
            set cause across_leaves
        } else {
            set cause within_leaf
        }
    }
    set class [pin_class $pin]
    lassign [[$block findInst $capture] getLocation] x y
    lappend rows [list $class $cause $pin $launch $capture [llength $cells] \
        $launch_arrival $capture_arrival $common $skew [get_property $path slack] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    dict incr causes "$class $cause" [llength $cells]
}

# ---------------------------------------------------------------- report
set out [open [setting SF_TOP_CAUSES_OUT $build_dir/reports/hold_causes.txt] w]
puts $out "# hold cells [llength $hold_cells], endpoints [dict size $endpoint_cells]"
puts $out "# cells by endpoint class and cause (a cell that reaches two endpoints counts twice)"
foreach key [lsort [dict keys $causes]] {
    puts $out [format "%-12s %-16s %6d" {*}$key [dict get $causes $key]]
}
puts $out "# sample: class cause endpoint launch capture cells launch_ps capture_ps common skew_ps slack_ps x_um y_um"
foreach class {scan_input data_input other slice_pin} {
    set members [lsort -real -decreasing -index 9 [lsearch -all -inline -index 0 $rows $class]]
    set step [expr {max(1, [llength $members] / 8)}]
    for {set index 0} {$index < [llength $members]} {incr index $step} {
        lassign [lindex $members $index] c cause pin launch capture cells la ca common skew slack x y
        puts $out [format "%-10s %-15s %-60s %-60s %-60s %3d %7.1f %7.1f %-28s %6.1f %6.1f %6.1f %6.1f" \
            $c $cause $pin $launch $capture $cells $la $ca $common $skew $slack $x $y]
    }
}
close $out
puts "hold_causes: [llength $hold_cells] hold cells, [dict size $endpoint_cells] endpoints"
