# ============================================================================
# write_sdc.tcl
# One mode's constraints with port delays as numbers
# ============================================================================

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef   $::env(HANDOFF_SPEF)
set target $::env(HANDOFF_SDC)
set work_dir $::env(HANDOFF_WORK)
file mkdir [file dirname $target] $work_dir

source flow/$level/setup.tcl
set corners [list $corner]
set corner_tag(typical) TT

# ---------------------------------------------------------------- load
# The order is sign-off's: parasitics, then the mode's constraints with the
# trees built, then the parasitics again, since a load set after the first
# read is timed wrongly until they are read once more.
if {$level eq "sf_top"} {
    set slice_lib(typical) $slice_dir/sf_slice_typical.lib
    read_top_views
} else {
    read_views
}
read_db $build_dir/7_final.odb
set ::clock_tree_built 1
read_spef $spef
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
run_hook after_load
read_spef $spef

# ---------------------------------------------------------------- reference arrivals
# Early and late arrival of the rising edge at a reference pin, at this
# corner, as the timer reads them with the derates of the mode.
proc edge_arrivals {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "write_sdc: no rising arrival of $clock at $pin"
    }
    return [list $early $late]
}

# ---------------------------------------------------------------- resolve
# A delay against a reference pin counts from that pin's clock arrival. Each
# is replaced by a delay from the ideal edge at the port, taking the arrival
# that is the harder one for its check: late for input -max and output -min,
# early for input -min and output -max. Inputs are then timed as sign-off
# times them. Outputs lose the common-path credit between the launching
# register and the reference pin, so they read a little worse.
set raw_sdc $work_dir/${level}_${mode}_${corner}.raw.sdc
write_sdc -digits 4 $raw_sdc

set in [open $raw_sdc r]
set lines [split [read $in] \n]
close $in

set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set references [dict create]
set resolved {}
set count 0
foreach line $lines {
    if {[regexp $pattern $line -> command value clock middle pin rest]} {
        if {![dict exists $references $clock,$pin]} {
            dict set references $clock,$pin [edge_arrivals $pin $clock]
        }
        lassign [dict get $references $clock,$pin] early late
        set side [expr {[string match "* -max *" "$middle "] ? "max" : [string match "* -min *" "$middle "] ? "min" : ""}]
        if {$side eq ""} {
            error "write_sdc: a port delay without -min or -max: $line"
        }
        switch -- $command,$side {
            set_input_delay,max  { set value [expr {$value + $late}] }
            set_input_delay,min  { set value [expr {$value + $early}] }
            set_output_delay,max { set value [expr {$value - $early}] }
            set_output_delay,min { set value [expr {$value - $late}] }
        }
        set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command $value $clock $middle $rest]
        incr count
    }
    lappend resolved $line
}

set out [open $target w]
puts $out "# $level $mode mode at the $corner corner, times in ps and loads in fF"
puts $out "# Port delays are the budgets moved by the clock arrival at these registers:"
dict for {key times} $references {
    lassign [split $key ,] clock pin
    puts $out [format "#   %-8s early %9.4f late %9.4f  %s" $clock {*}$times $pin]
}
puts $out [join $resolved \n]
close $out
puts [format "write_sdc: %s %s %s, %d port delays resolved against %s" $level $mode $corner $count $references]
