# ============================================================================
# clock_slew.tcl
# Slew at every clock-tree pin against the constraints
# ============================================================================

source checks/kit_views.tcl

set level      $::env(CHECK_LEVEL)
set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set signoff    $::env(CHECK_SIGNOFF)
set report     $::env(CHECK_REPORT)
set check      "clock_slew $level $mode $corner"
set tag        $corner_tag($corner)

set def_file   $signoff/layout/final.def
set spef_file  $signoff/parasitics/$tag.spef
set inputs     [list $def_file $spef_file]
if {$level eq "sf_top"} {
    set slice_views $::env(SLICE_VIEWS)
    lappend inputs $slice_views/sf_slice.lef $slice_views/sf_slice_$corner.lib
}
require_files $check $inputs

# ---------------------------------------------------------------- design
read_kit_lefs
read_kit_liberty $corner
if {$level eq "sf_top"} {
    read_lef $slice_views/sf_slice.lef
    read_liberty $slice_views/sf_slice_$corner.lib
}
read_def $def_file
read_spef $spef_file

# ---------------------------------------------------------------- limit
# The limit is taken from the constraints as they are read: every
# set_max_transition with -clock_path is recorded before it is applied.
set clock_path_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_path_limits $word
                break
            }
        }
    }
    uplevel 1 [list constraint_set_max_transition {*}$args]
}
read_mode_sdc $level $mode

if {![llength $clock_path_limits]} {
    puts "FAIL $check: [mode_sdc $level $mode] sets no clock-path slew limit"
    exit 1
}
set limit [tcl::mathfunc::min {*}$clock_path_limits]

# ---------------------------------------------------------------- slew at every clock pin
# Every pin on a net of a clock network: the ports, tree buffers and
# inverters, both sides of the clock gates and muxes, and the register,
# macro and slice clock pins. The timer's is_clock property marks only the
# sinks, so the nets are taken instead.
set pins 0
set over {}
set worst 0.0
set worst_pin ""
set kinds {}
foreach net [sta::find_all_clk_nets] {
    set objects {}
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend objects $pin [get_property [get_cells -of_objects $pin] ref_name]
    }
    foreach port [get_ports -quiet -of_objects $net] {
        lappend objects $port port
    }
    foreach {object kind} $objects {
        set name [get_full_name $object]
        set slew [get_property $object slew_max]
        if {![string is double -strict $slew]} {
            puts "FAIL $check: no slew at $name"
            exit 1
        }
        incr pins
        dict incr kinds $kind
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            lappend over [list $name $slew]
        }
    }
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "%-40s %10s" cell pins]
foreach kind [lsort [dict keys $kinds]] {
    puts $out [format "%-40s %10d" $kind [dict get $kinds $kind]]
}
puts $out ""
puts $out [format "%-60s %10s" pin slew_ps]
foreach item [lsort -real -decreasing -index 1 $over] {
    puts $out [format "%-60s %10.1f" {*}$item]
}
close $out

if {$pins == 0} {
    puts "FAIL $check: no clock-tree pin found"
    exit 1
}
set figures [format "worst %.1f ps at %s, limit %.1f ps, %d pins" $worst $worst_pin $limit $pins]
if {[llength $over]} {
    puts "FAIL $check: [llength $over] pins over the limit, $figures"
    exit 1
}
puts "PASS $check: $figures"
