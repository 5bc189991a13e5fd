# ============================================================================
# cell_classes.tcl
# sf_slice cell area growth from synthesis by class
# ============================================================================

source flow/sf_slice/setup.tcl

set stage 7_final
if {[info exists ::env(CLASS_STAGE)]} {
    set stage $::env(CLASS_STAGE)
}
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc master_area {master} {
    global units
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# ---------------------------------------------------------------- synthesized cells
set in [open $netlist r]
set text [read $in]
close $in
set synth_area 0.0
set synth_cells 0
set swap_area 0.0
foreach {match cell} [regexp -all -inline -line {^\s+(\w+_ASAP7_75t_\w+)\s} $text] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "cell_classes: $cell of the netlist is in no library"
    }
    set synth_area [expr {$synth_area + [master_area $master]}]
    incr synth_cells
    if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $cell -> kind flavour] && [dict exists $scan_flop_map $kind]} {
        set twin [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$flavour]
        set swap_area [expr {$swap_area + [master_area $twin] - [master_area $master]}]
    }
}

# ---------------------------------------------------------------- layout cells
# New cells are known by the names that repair, the tree builder and the
# tap placement give them. Every other cell came from synthesis, so the
# change of their area beyond the scan swap is resizing.
set classes {hold clock taps repair kept}
foreach class $classes {
    set area($class) 0.0
    set count($class) 0
}
set hold_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set name [$inst getName]
    switch -regexp -- $name {
        {^hold}                         { set class hold }
        {^(clkbuf|clkload|cts)}         { set class clock }
        {^(TAP_|PHY_EDGE_ROW)}          { set class taps }
        {^(input|output|load_slew|rebuffer|remap|split|wire|clone|gate|max_)} { set class repair }
        default                         { set class kept }
    }
    if {[string match TIE* [$master getName]]} {
        set class taps
    }
    set area($class) [expr {$area($class) + [master_area $master]}]
    incr count($class)
    if {$class eq "hold"} {
        dict incr hold_masters [$master getName]
    }
}
set resize_area [expr {$area(kept) - $synth_area - $swap_area}]
set total [expr {$area(kept) + $area(hold) + $area(clock) + $area(taps) + $area(repair)}]

# ---------------------------------------------------------------- report
file mkdir $build_dir/reports
set out [open $build_dir/reports/$stage.classes.txt w]
foreach channel [list stdout $out] {
    puts $channel [format "%-28s %8s %10s %8s" class cells area_um2 growth]
    puts $channel [format "%-28s %8d %10.1f %8s" synthesized $synth_cells $synth_area -]
    foreach {label value cells} [list \
            "scan swap"             $swap_area     - \
            "repair buffers"        $area(repair)  $count(repair) \
            "resizing"              $resize_area   - \
            "clock tree"            $area(clock)   $count(clock) \
            "hold buffers"          $area(hold)    $count(hold) \
            "taps and ties"         $area(taps)    $count(taps)] {
        puts $channel [format "%-28s %8s %10.1f %7.1f%%" $label $cells $value [expr {100.0 * $value / $synth_area}]]
    }
    puts $channel [format "%-28s %8s %10.1f %8.3f" "$stage cells" - $total [expr {$total / $synth_area}]]
    dict for {name cells} $hold_masters {
        puts $channel [format "%-28s %8d" "hold $name" $cells]
    }
}
close $out
