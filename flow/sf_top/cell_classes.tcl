# ============================================================================
# cell_classes.tcl
# sf_top cells by class, count and area
# ============================================================================

source flow/sf_top/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set stage [setting CLASS_STAGE 7_final]
read_db $build_dir/$stage.odb

# ---------------------------------------------------------------- classes
set classes {logic repeaters clock_tree hold ties taps}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set class [cell_class $inst]
    if {$class ni $classes} continue
    incr count($class)
    set area($class) [expr {$area($class) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ---------------------------------------------------------------- report
set file [open $build_dir/reports/$stage.cell_area.txt w]
set total_count 0
set total_area 0.0
foreach class $classes {
    puts $file [format "%-12s %7d %9.1f" $class $count($class) $area($class)]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts $file [format "%-12s %7d %9.1f" total $total_count $total_area]
puts $file [format "%-12s %7d %9.1f" without_taps [expr {$total_count - $count(taps)}] [expr {$total_area - $area(taps)}]]
close $file
puts "cell_classes: $stage, $total_count cells, [format %.1f $total_area] um2"
