# ============================================================================
# floorplan.tcl
# sf_slice outline, macros, ports, taps and scan flops
# ============================================================================

source flow/sf_slice/setup.tcl

read_views
read_verilog $netlist
link_design $design
constrain
run_hook after_load

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline
# The core holds the cells as they will grow and the macros at the planned
# utilization, in the aspect ratio of the plan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $units}]
set row_height  [expr {double([$site getHeight]) / $units}]

set core_area   [expr {($cell_area * $cell_area_growth + $macro_area) / $planned_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_rows   [expr {int(ceil($core_height / $row_height / 2.0)) * 2}]
set core_sites  [expr {int(ceil($core_area / ($core_rows * $row_height) / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

# ---------------------------------------------------------------- macros
# Bank 0 stands at the west end and bank 1 at the east end, against the
# north edge, away from the ports. The macro's pins are on its west edge in
# R0, so bank 0 is mirrored to face east and bank 1 is not. The clock pin is
# the top pin of that edge, so the upper macro of each column is also turned
# over (R180 in bank 0, MX in bank 1), and both clock pins of a column face
# the band of rows between its two macros, where their clock gates stand.
set banks {}
foreach inst $macros {
    if {![regexp $bank_of_macro [$inst getName] -> bank]} {
        error "floorplan: no bank in macro name [$inst getName]"
    }
    dict lappend banks $bank $inst
}

proc macro_order {insts} {
    lsort -dictionary [lmap inst $insts { $inst getName }]
}

foreach bank [lsort [dict keys $banks]] {
    set names [macro_order [dict get $banks $bank]]
    set master [[$block findInst [lindex $names 0]] getMaster]
    set macro_width  [expr {double([$master getWidth]) / $units}]
    set macro_height [expr {double([$master getHeight]) / $units}]

    # The pins sit on the tracks of their layer when the macro's origin lies
    # on a multiple of that layer's pitch. A macro turned over puts its pins
    # at the height less their own offset, so it moves down by the remainder.
    set pin_box   [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
    set track_y   [[$block findTrackGrid [$pin_box getTechLayer]] getGridY]
    set pitch     [expr {double([lindex $track_y 1] - [lindex $track_y 0]) / $units}]
    set pin_y     [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $units}]
    set flip_shift [expr {fmod(fmod(2 * $pin_y - $macro_height, $pitch) + $pitch, $pitch)}]
    set flip_shift [expr {$flip_shift > 1e-6 ? $pitch - $flip_shift : 0.0}]
    set top_y [expr {floor(($core_y1 - $macro_height) / $pitch + 1e-6) * $pitch}]

    foreach name $names index [lrange {0 1 2 3 4 5 6 7} 0 [expr {[llength $names] - 1}]] {
        set column [expr {$index / $macros_per_column}]
        set level  [expr {$index % $macros_per_column}]
        set y [expr {$top_y - $level * ($macro_height + $macro_stack_gap)}]
        if {$level == 0} {
            set y [expr {$y - $flip_shift}]
        }
        if {$bank == 0} {
            set x [expr {$core_x0 + $column * ($macro_width + $macro_column_gap)}]
            set orient [expr {$level == 0 ? "R180" : "MY"}]
        } else {
            set x [expr {$core_x1 - ($column + 1) * $macro_width - $column * $macro_column_gap}]
            set orient [expr {$level == 0 ? "MX" : "R0"}]
        }
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        puts [format "floorplan: %-40s bank %s column %d at %.3f %.3f %s" $name $bank $column $x $y $orient]
    }
}

# ---------------------------------------------------------------- rows and taps
# The halo removes rows under and beside the macros, which also clears the
# channel between the two columns of a bank.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---------------------------------------------------------------- ports
# The clock port sits in the middle of the port edge, where the top's spine
# tree reaches the slice, and every other port at its offset from it in the
# pin file. Offsets are whole M5 pitches, so each pin stays on a track.
set clock_x [expr {round(($core_x0 + $core_x1) / 2.0 / 0.048) * 0.048 + 0.012}]
set placed {}
set in [open $pin_file r]
foreach line [split [read $in] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line interface port edge layer order offset
    if {$edge ne $port_edge} {
        error "floorplan: $port is on the $edge edge, and only the $port_edge edge takes ports"
    }
    if {$port eq $clock_port} {
        place_pin -pin_name $port -layer $layer -location [list $clock_x 0] -pin_size {0.024 0.192}
    } else {
        place_pin -pin_name $port -layer $layer -location [list [expr {$clock_x + $offset}] 0.042] -pin_size {0.024 0.084}
    }
    lappend placed $port
}
close $in
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
        error "floorplan: port [$term getName] is missing from $pin_file"
    }
}

# ---------------------------------------------------------------- scan flops
# Every flop becomes its scan twin now, before placement sizes anything.
swap_scan_flops $scan_flop_map $scan_enable_port

run_hook after_floorplan
save_stage 2_floorplan
report_stage 2_floorplan
