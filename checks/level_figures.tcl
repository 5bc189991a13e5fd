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
set blocks     0
set used_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} continue
    set used_area [expr {$used_area + $area}]
    if {$name eq "sf_slice"} {
        incr blocks
    }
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
set figures [format "SLVT %d of %d cells (%.1f%%)" $slvt_cells $cells $slvt_share]
if {$level eq "sf_slice"} {
    set figures [format "utilization %.1f%%, %s" $utilization $figures]
}

# The slice's counts are kept for the top's cluster figure.
if {[info exists ::env(CHECK_COUNTS)]} {
    file mkdir [file dirname $::env(CHECK_COUNTS)]
    set out [open $::env(CHECK_COUNTS) w]
    puts $out "$cells $slvt_cells"
    close $out
}

# ---------------------------------------------------------------- cluster
# The top's cells and those of every slice instance it places
set cluster_share 0.0
if {$level eq "sf_top"} {
    set counts_file $::env(SLICE_COUNTS)
    require_files $check [list $counts_file]
    set channel [open $counts_file]
    lassign [string trim [read $channel]] slice_cells slice_slvt
    close $channel
    if {![string is integer -strict $slice_cells] || ![string is integer -strict $slice_slvt] || $blocks == 0} {
        puts "FAIL $check: no slice counts in $counts_file or no slice in $def_file"
        exit 1
    }
    set cluster_cells [expr {$cells + $blocks * $slice_cells}]
    set cluster_slvt  [expr {$slvt_cells + $blocks * $slice_slvt}]
    set cluster_share [expr {100.0 * $cluster_slvt / $cluster_cells}]
    append figures [format "; cluster with %d slices SLVT %d of %d cells (%.1f%%)" \
                        $blocks $cluster_slvt $cluster_cells $cluster_share]
}

# ---------------------------------------------------------------- limits
# SLVT at most 35% of each level's cells, the top's own and the cluster's.
# The slice's utilization stays within 2 points of its planned 56%; the
# top's core also holds the slices and has no utilization target.
set faults {}
if {$slvt_share > 35.0} {
    lappend faults "SLVT share over 35%"
}
if {$cluster_share > 35.0} {
    lappend faults "cluster SLVT share over 35%"
}
if {$level eq "sf_slice" && abs($utilization - 56.0) > 2.0} {
    lappend faults "utilization more than 2 points from 56%"
}

if {[llength $faults]} {
    puts "FAIL $check: [join $faults {, }]; $figures"
    exit 1
}
puts "PASS $check: $figures"
