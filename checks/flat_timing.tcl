# ============================================================================
# flat_timing.tcl
# Setup and hold of the top with every slice inside
# ============================================================================

source checks/kit_views.tcl

set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set top_dir   $::env(TOP_SIGNOFF)
set slice_dir $::env(SLICE_SIGNOFF)
set report    $::env(CHECK_REPORT)
set check     "flat_timing $mode $corner"
set tag       $corner_tag($corner)

set top_netlist   $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v
set top_spef      $top_dir/parasitics/$tag.spef
set slice_spef    $slice_dir/parasitics/$tag.spef
require_files $check [list $top_netlist $slice_netlist $top_spef $slice_spef [mode_sdc sf_top $mode]]

# ---------------------------------------------------------------- design
read_kit_lefs
read_kit_liberty $corner
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier sf_top

set slices {}
for {set index 0} {$index < 8} {incr index} {
    if {![llength [get_cells -quiet u_slice_$index/*]]} {
        puts "FAIL $check: no instance u_slice_$index in the top's netlist"
        exit 1
    }
    lappend slices u_slice_$index
}

# ---------------------------------------------------------------- parasitics and constraints
if {[catch {
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
    # Port budgets count from the mean clock arrival of the built trees
    set ::clock_tree_built 1
    read_sdc [mode_sdc sf_top $mode]
} message]} {
    puts "FAIL $check: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# The top's constraints do not name the slices' macros, whose Liberty is a
# typical-only view, so their 10% derate is applied here as in the slice.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- slack
set setup [worst_slack -max]
set hold  [worst_slack -min]

file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_check_types -violators >> $report

# ---------------------------------------------------------------- clock arrival by clock and level
# Insertion delay is the clock arrival at register clock pins. It is taken
# for each clock on its own, since hclk and clk_sf are asynchronous, and for
# clk_sf at the top's registers, at the slices' registers and over both.
proc spread {values} {
    if {![llength $values]} {
        return "none"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%.1f/%.1f/%.1f ps (skew %.1f ps, %d pins)" $low $mean $high [expr {$high - $low}] [llength $values]]
}

set arrivals [dict create]
foreach clock {clk_sf hclk} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_register_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set level [expr {[string match "u_slice_*" [get_full_name $pin]] ? "slices" : "top"}]
        dict lappend arrivals "$clock $level" $arrival
        dict lappend arrivals "$clock both" $arrival
    }
}

set figures [format "setup %.1f ps, hold %.1f ps" $setup $hold]
set lines {}
foreach key {{clk_sf top} {clk_sf slices} {clk_sf both} {hclk top}} {
    set values [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {}}]
    lappend lines [format "%-6s %-6s insertion min/mean/max %s" {*}$key [spread $values]]
    if {$key eq {clk_sf both}} {
        append figures ", clk_sf insertion [spread $values]"
    }
}
set handle [open $report a]
puts $handle "\nClock insertion at register clock pins, late arrival"
puts $handle [join $lines \n]
close $handle
foreach line $lines {
    puts "  $line"
}

if {$setup < 0 || $hold < 0} {
    puts "FAIL $check: $figures"
    exit 1
}
puts "PASS $check: $figures"
