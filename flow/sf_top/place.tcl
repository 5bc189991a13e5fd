# ============================================================================
# place.tcl
# sf_top placement, long nets, scan stitching and repair
# ============================================================================

source flow/sf_top/setup.tcl
load_top_stage 3_pdn

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- floorplan as placed
set die_width [um [[$block getDieArea] xMax]]
lassign [spine_band] spine_y0 spine_y1

# ---------------------------------------------------------------- first placement
global_placement -skip_io -density $place_density

# ---------------------------------------------------------------- scan chains
# One chain a clock, each stitched in snake order over the first placement.
# Both ends of a chain belong at the west edge, beside its ports, so the
# band height is chosen near the setting such that the lowest band used is
# even (run west to east) and the highest odd (run back east to west).
proc snake_band {flops preferred step} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set ys [lmap inst $flops { expr {[lindex [$inst getLocation] 1] / double($units)} }]
    set low  [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
        set height [expr {$preferred + $offset * $step}]
        if {int($low / $height) % 2 == 0 && int($high / $height) % 2 == 1} {
            return $height
        }
    }
    return $preferred
}

foreach {clock ports} $scan_chains {
    set flops {}
    set names [lmap cell [all_registers -cells -clock $clock] { get_full_name $cell }]
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    set order [scan_order $flops [snake_band $flops $scan_row_bin 0.27]]
    set order [keep_sync_pairs $order $sync_first_stage]
    stitch_scan_chain $order {*}$ports
}

# ---------------------------------------------------------------- timed placement
global_placement -skip_io -incremental -timing_driven -density $place_density
run_hook after_global_place

# ---------------------------------------------------------------- long nets
# Nets that span more than a slice's depth run along the spine or over a
# slice row. They keep to the upper layers in estimates, repair and routing,
# and get strong repeaters at a planned spacing now, so that later repair on
# routed wires has little left to do.
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    if {[net_span $net] > $long_net_span} {
        lappend long_nets [$net getName]
    }
}
puts "place: [llength $long_nets] nets span more than $long_net_span um"
run_hook top_long_nets

estimate_parasitics -placement
set_dont_use $weak_repeaters
repair_design -max_wire_length $repeater_spacing -case_ports

# ---------------------------------------------------------------- repair
# test_mode and scan_en are constant in every mode, so repair would leave
# their nets, which reach every slice and every clamp, without buffers
# (1 ns of slew on test_mode). -case_ports buffers them as well.
estimate_parasitics -placement
repair_design -case_ports

# ---------------------------------------------------------------- output port buffers
# Output ports lie a slice row or more from the spine, where no cell can
# stand, so a buffer that drives one is given at least the port buffer's
# strength. Synthesis puts a buffer between each reserved response bit and
# its tie, and placement left one of them 127 um from its port over the north
# row, beyond the slew limit. These buffers have no timing to keep, so they
# move to the row nearest their port, and the ties follow them.
set row_x0 1e9
set row_y0 1e9
set row_x1 -1e9
set row_y1 -1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [expr {min($row_x0, [um [$box xMin]])}]
    set row_y0 [expr {min($row_y0, [um [$box yMin]])}]
    set row_x1 [expr {max($row_x1, [um [$box xMax]])}]
    set row_y1 [expr {max($row_y1, [um [$box yMax]])}]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

regexp {^BUFx(\d+)} $port_buffer -> port_drive
set port_resized 0
set port_moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
        if {$drive < $port_drive} {
            replace_cell [$inst getName] [regsub {_R$} $port_buffer _$flavour]
            incr port_resized
        }

        set source [[$inst findITerm A] getNet]
        set tied 0
        foreach driver [$source getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} continue
        set pin [$bterm getBBox]
        set x [expr {min(max([um [$pin xMin]], $row_x0), $row_x1 - 1.0)}]
        set y [expr {min(max([um [$pin yMin]], $row_y0), $row_y1 - $row_height)}]
        $inst setLocation [dbu $x] [dbu $y]
        incr port_moved
    }
}
puts "place: $port_resized port buffers sized to [regsub {_ASAP7.*} $port_buffer {}], $port_moved tied ones moved to their ports"

foreach tie_pin $tie_pins {
    repair_tie_fanout -separation 2 $tie_pin
}
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# ---------------------------------------------------------------- spine figures
# Utilization of the spine counts cells over the rows that hold them, since
# the core also holds the slices.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set file [open $build_dir/reports/4_place.spine.txt w]
puts $file [format "%-24s %.3f" die_width_um $die_width]
puts $file [format "%-24s %.3f" die_height_um [um [[$block getDieArea] yMax]]]
puts $file [format "%-24s %.3f" spine_height_um [expr {$spine_y1 - $spine_y0}]]
puts $file [format "%-24s %.1f" spine_row_area_um2 $row_area]
puts $file [format "%-24s %.1f" spine_cell_area_um2 $cell_area]
puts $file [format "%-24s %.1f" spine_utilization_pct [expr {100.0 * $cell_area / $row_area}]]
foreach clock {clk_sf hclk} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
        -to [all_registers -data_pins -clock $clock] -corner slow]
    if {[llength $paths]} {
        puts $file [format "%-24s %.1f" wns_to_${clock}_registers_ps [get_property [lindex $paths 0] slack]]
    }
}
close $file

# Worst slack at each group of slice pins, which the slice's port budgets
# are derived from.
set file [open $build_dir/reports/4_place.slice_ports.txt w]
puts $file [format "%-10s %-14s %10s %10s" slice pins setup_ps hold_ps]
foreach inst [slice_insts] {
    set groups {}
    foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $term eq "clk_sf"} continue
        dict lappend groups [regsub {\[\d+\]$} $term ""] "[$inst getName]/$term"
    }
    dict for {group pins} $groups {
        set direction [get_property [get_pins [lindex $pins 0]] direction]
        set slacks {}
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -path_delay $delay -to [get_pins $pins] -sort_by_slack -group_path_count 1 -corner [expr {$delay eq "max" ? "slow" : "fast"}]]
            } else {
                set paths [find_timing_paths -path_delay $delay -from [get_pins $pins] -sort_by_slack -group_path_count 1 -corner [expr {$delay eq "max" ? "slow" : "fast"}]]
            }
            lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        puts $file [format "%-10s %-14s %10s %10s" [$inst getName] $group {*}$slacks]
    }
}
close $file

run_hook top_congestion

run_hook after_place
save_stage 4_place 1
report_stage 4_place
report_cell_classes 4_place
