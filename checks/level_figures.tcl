# ============================================================================
# level_figures.tcl
# Utilization and SLVT share of one level
# ============================================================================

source checks/kit_views.tcl

set level    $::env(CHECK_LEVEL)
set signoff  $::env(CHECK_SIGNOFF)
set check    "level_figures $level"
set def_file $signoff/layout/final.def
set inputs   [list $def_file]
if {$level eq "sf_top"} {
    lappend inputs $::env(SLICE_VIEWS)/sf_slice.lef
}
require_files $check $inputs

read_kit_lefs
if {$level eq "sf_top"} {
    read_lef $::env(SLICE_VIEWS)/sf_slice.lef
}
read_def $def_file

# ---------------------------------------------------------------- count
# Fill and decap cells are left out of the cells, taps and macros are in
# the utilization, as sign-off counts them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

set cells      0
set slvt_cells 0
set used_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} continue
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}

if {$cells == 0} {
    puts "FAIL $check: no standard cells in $def_file"
    exit 1
}
set utilization [expr {100.0 * $used_area / $core_area}]
set slvt_share  [expr {100.0 * $slvt_cells / $cells}]
set figures [format "utilization %.1f%%, SLVT %d of %d cells (%.1f%%)" $utilization $slvt_cells $cells $slvt_share]

# ---------------------------------------------------------------- limits
# SLVT at most 35% of each level's cells. The slice's utilization stays
# within 2 points of its planned 56%; the top's core also holds the slices
# and has no utilization target.
set faults {}
if {$slvt_share > 35.0} {
    lappend faults "SLVT share over 35%"
}
if {$level eq "sf_slice" && abs($utilization - 56.0) > 2.0} {
    lappend faults "utilization more than 2 points from 56%"
}

if {[llength $faults]} {
    puts "FAIL $check: [join $faults {, }]; $figures"
    exit 1
}
puts "PASS $check: $figures"
