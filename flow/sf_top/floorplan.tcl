# ============================================================================
# floorplan.tcl
# sf_top die, slice rows, spine, taps and regions
# ============================================================================

source flow/sf_top/setup.tcl

read_top_views
read_verilog $netlist
link_design $design
constrain
run_hook after_load

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
report_cell_classes 1_synth

# ---------------------------------------------------------------- slices
set slices [slice_insts]
if {[llength $slices] != 8} {
    error "floorplan: expected eight $slice_master instances, found [llength $slices]"
}
set slice_width  [um [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [um [[[lindex $slices 0] getMaster] getHeight]]

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set row_height [um [$site getHeight]]

proc snap {value step} {
    return [expr {round(double($value) / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil(double($value) / $step - 1e-9) * $step}]
}

# ---------------------------------------------------------------- spine
# The slices of columns 0 and 1 form the western half. Each of their signal
# nets runs along the spine to the router, the crossbar or the power
# controller, and nets that reach several slices count once. The request
# broadcast reaches each column through its own copy of one spine word, so
# only column 0's copy is counted.
set crossing [dict create]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    if {$index % 4 > 1} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {clk_sf scan_en}} continue
        if {$index % 4 == 1 && [string match {req_data*} $pin]} continue
        dict set crossing [$net getName] 1
    }
}
set demand [dict size $crossing]

set tracks_per_um 0.0
foreach name $spine_layers {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $name] getPitchY]]}]
}
set spine_height [expr {max($spine_min, $demand / ($spine_track_use * $tracks_per_um))}]
set spine_height [snap_up $spine_height [expr {2 * $row_height}]]

puts [format "floorplan: %d nets cross the spine west of centre, %.1f tracks/um on %s, spine %.2f um" \
    $demand $tracks_per_um [join $spine_layers +] $spine_height]

# ---------------------------------------------------------------- die
set channel [snap $channel_width $place_step]
set edge_x  [snap $edge_margin $place_step]
set edge_y  [snap $edge_margin $row_height]

set die_width  [snap_up [expr {2 * $edge_x + 4 * $slice_width + 3 * $channel}] $place_step]
set die_height [snap_up [expr {2 * $edge_y + 2 * $slice_height + $spine_height}] $row_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

set spine_y0 [expr {$edge_y + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]

puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.3f to %.3f um" \
    $die_width $die_height $slice_width $slice_height $channel $spine_y0 $spine_y1]

# ---------------------------------------------------------------- slices placed
# Slices 0 to 3 form the north row in R0, ports facing south, and slices 4
# to 7 the south row, mirrored, ports facing north. Slice n and slice n+4
# share column n.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [snap [expr {$edge_x + $column * ($slice_width + $channel)}] $place_step]
}

foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set x [lindex $column_x [expr {$index % 4}]]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $edge_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- pins
# Every port is placed from the pin order file, group by group, on the
# tracks of its layer within the group's span.
proc pin_span {anchor from to} {
    switch [lindex $anchor 0] {
        column { set origin [lindex $::column_x [lindex $anchor 1]] }
        centre { set origin [expr {$::die_width / 2.0}] }
        spine  { set origin [expr {($::spine_y0 + $::spine_y1) / 2.0}] }
        default { error "floorplan: unknown pin span $anchor" }
    }
    return [list [expr {$origin + $from}] [expr {$origin + $to}]]
}

# Tracks of the layer along the edge within the span, less those under an
# M7 strap.
proc pin_tracks {edge layer low high} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge eq "west"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set origin [um $origin]
    set step   [um $step]
    set straps {}
    if {$layer eq "M7"} {
        set straps [lmap centre [m7_strap_centres $::die_width] { lindex $centre 0 }]
    }
    set tracks {}
    for {set k [expr {int(ceil(($low - $origin) / $step - 1e-9))}]} {$origin + $k * $step <= $high + 1e-9} {incr k} {
        set position [expr {$origin + $k * $step}]
        set free 1
        foreach strap $straps {
            if {abs($position - $strap) < $::pin_strap_keep} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $position
        }
    }
    return $tracks
}

set pin_count 0
foreach group [read_pin_order $pin_order_file] {
    lassign $group header ports
    lassign $header name edge layer
    lassign [pin_span [lrange $header 3 end-2] [lindex $header end-1] [lindex $header end]] low high
    set tracks [pin_tracks $edge $layer $low $high]
    set count [llength $ports]
    if {[llength $tracks] < $count} {
        error "floorplan: pin group $name needs $count tracks on $layer, its span has [llength $tracks]"
    }
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set index 0
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "floorplan: pin group $name names $port, which the design lacks"
        }
        if {$count == 1} {
            set position [lindex $tracks [expr {[llength $tracks] / 2}]]
        } else {
            set position [lindex $tracks [expr {round($index * ([llength $tracks] - 1) / double($count - 1))}]]
        }
        switch $edge {
            north { set location [list $position $die_height]; set size [list $width $pin_depth] }
            south { set location [list $position 0];           set size [list $width $pin_depth] }
            west  { set location [list 0 $position];           set size [list $pin_depth $width] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
        incr pin_count
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports missing from $pin_order_file: [lrange $unplaced 0 9]"
}
puts "floorplan: $pin_count pins placed from $pin_order_file"

# ---------------------------------------------------------------- rows and taps
# Only the spine has rows. The channels between slices and the margins at the
# die's edge hold no logic.
set row_gap [expr {$row_gap_rows * $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] < $spine_y0 + $row_gap - 1e-6 || [um [$box yMax]] > $spine_y1 - $row_gap + 1e-6} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ---------------------------------------------------------------- scan flops
# Every flop becomes its scan twin before the regions take their members.
swap_scan_flops $scan_flop_map $scan_enable_port

# ---------------------------------------------------------------- interface regions
# A slice's clamp gates and interface registers are the cells on its own
# signal nets, and they stay in the band of the spine beside its port edge.
# Cells on nets that reach several slices belong to the router and stay free.
# Behind an input pin the walk goes on through inverters and buffers to the
# register that drives it, since the slice's own input paths take much of the
# cycle and that register's inputs come from the centre with the whole cycle.
proc owning_slice {net} {
    set owner ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::slice_master} continue
        if {$owner ne "" && $owner ne $inst} {
            return ""
        }
        set owner $inst
    }
    return $owner
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The cells from a slice input's driver back to its register, at most three
# inverters or buffers deep; none if the chain ends elsewhere.
proc input_register {cell} {
    set chain {}
    for {set depth 0} {$cell ne "" && $depth < 4} {incr depth} {
        set master [$cell getMaster]
        if {[$master isBlock]} {
            return {}
        }
        lappend chain $cell
        if {[$master findMTerm CLK] ne "NULL"} {
            return $chain
        }
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set cell [driver_of [lindex $inputs 0]]
    }
    return {}
}

foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set x0 [lindex $column_x [expr {$index % 4}]]
    set x1 [expr {$x0 + $slice_width}]
    if {$index < 4} {
        set y1 $spine_y1
        set y0 [expr {$y1 - $interface_depth}]
    } else {
        set y0 $spine_y0
        set y1 [expr {$y0 + $interface_depth}]
    }

    set name   "interface_[$inst getName]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]

    set members 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[owning_slice $net] ne $inst} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
            $group addInst $cell
            incr members
        }
        if {[$iterm isInputSignal]} {
            foreach cell [input_register [driver_of $net]] {
                if {[$cell getGroup] eq "NULL"} {
                    $group addInst $cell
                    incr members
                }
            }
        }
    }
    puts [format "floorplan: %-24s %4d cells, x %.1f to %.1f, y %.1f to %.1f" $name $members $x0 $x1 $y0 $y1]
}

# ---------------------------------------------------------------- spine register stages
# The second broadcast stage of column c feeds slices c and c + 4, so it
# stands on the spine's centre line at the middle of that column, between
# the two interface bands. Each slice's victim input registers and its
# acknowledge registers join that slice's interface group. No cycle then
# crosses more than about half the spine.
proc cells_with_prefix {prefix} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend cells $inst
        }
    }
    return $cells
}

foreach column {0 1 2 3} {
    set middle [expr {[lindex $column_x $column] + $slice_width / 2.0}]
    set x0 [expr {$middle - $column_stage_width / 2.0}]
    set x1 [expr {$middle + $column_stage_width / 2.0}]
    set y0 [expr {$spine_y0 + $interface_depth}]
    set y1 [expr {$spine_y1 - $interface_depth}]

    set name   "column_stage_$column"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [cells_with_prefix "u_router.g_column\[$column\]."] {
        if {[$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr members
    }
    puts [format "floorplan: %-24s %4d cells, x %.1f to %.1f, y %.1f to %.1f" $name $members $x0 $x1 $y0 $y1]
}

foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set group [$block findGroup "interface_[$inst getName]"]
    set members 0
    set prefixes [list "u_bi_merge.g_input\[$index\]." "u_bi_merge.ack_valid\[$index\]"]
    for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
        lappend prefixes "u_bi_merge.ack_entry\[$bit\]"
    }
    foreach prefix $prefixes {
        foreach cell [cells_with_prefix $prefix] {
            if {[$cell getGroup] ne "NULL"} continue
            $group addInst $cell
            incr members
        }
    }
    puts [format "floorplan: %-24s %4d merge input and acknowledge cells" "interface_[$inst getName]" $members]
}

run_hook after_floorplan
save_stage 2_floorplan
