# ============================================================================
# derive_budgets.tcl
# sf_slice port budgets from the routed top
# ============================================================================

source flow/sf_slice/setup.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top_dir     [setting TOP_DIR $build_root/sf_top]
set top_db      [setting TOP_DB $top_dir/7_final.odb]
set top_sdc     [setting TOP_SDC $top_dir/7_final.sdc]
set top_spef    [setting TOP_SPEF $top_dir/7_final.spef]
set slice_views [setting TOP_VIEWS $build_root/sf_slice/abstract]
set corner      [setting SF_CORNER slow]
set out_dir     [setting BUDGET_DIR $build_root/budgets]
file mkdir $out_dir

# ---------------------------------------------------------------- views
# One corner a session, so each slice view keeps its own clock tree delay.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_views/sf_slice.lef
set tag $corner_tag($corner)
foreach vt $vt_flavours {
    foreach {kind suffix} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$suffix
    }
}
set slice_lib $slice_views/sf_slice_$corner.lib
read_liberty $slice_lib

# The top's written constraints name the slow library in set_driving_cell,
# so a run-time copy names this corner's.
set in [open $top_sdc r]
set sdc_text [read $in]
close $in
set corner_sdc $out_dir/top_$corner.sdc
set out [open $corner_sdc w]
puts -nonewline $out [string map [list _SS_nldm_ _${tag}_nldm_] $sdc_text]
close $out

read_db $top_db
set ::clock_tree_built 1
read_sdc $corner_sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

# ---------------------------------------------------------------- slice clock latency
# The view gives the clock tree delay inside the slice as its earliest and
# latest register arrival against the slew at clk_sf. Their midpoint at the
# slew the top delivers stands for the mean register arrival.
proc liberty_table {text type} {
    set at [string first "timing_type : $type;" $text]
    if {$at < 0} {
        error "derive_budgets: no $type arc in the slice view"
    }
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values
    set at [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> index
    list [split $index ,] [split $values ,]
}

proc interpolate {table x} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set in [open $slice_lib r]
set lib_text [read $in]
close $in
set tree_early [liberty_table $lib_text min_clock_tree_path]
set tree_late  [liberty_table $lib_text max_clock_tree_path]

# Early and late arrival of the rising clock edge at a pin, from the timer's
# own report.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk_sf \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "derive_budgets: no clk_sf arrival at $pin"
    }
    list $early $late
}

# ---------------------------------------------------------------- pin groups
set group_of [dict create]
set bus [dict create]
set in [open $pin_file r]
foreach line [split [read $in] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line interface port
    if {[regsub {\[\d+\]$} $port {} base]} {
        dict set bus $base 1
    }
    dict set group_of $base $interface
}
close $in

# ---------------------------------------------------------------- paths
# An input's late budget is its latest data arrival at the slice pin less
# the mean register arrival inside the slice, and its early budget the
# earliest arrival less that mean. An output's late budget is that mean
# plus the period less the latest time the top requires the data at the pin.
set period [get_property [get_clocks clk_sf] period]
set block  [ord::get_db_block]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sf_slice"} continue
    $inst getName
}]]

proc point_at {path pin_name key} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point $key]
        }
    }
    error "derive_budgets: the path through $pin_name does not pass it"
}

set worst [dict create]
set direction_of [dict create]
set report [open $out_dir/budgets_$corner.txt w]
puts $report [format "%-28s %-9s %-6s %-5s %5s %9s %9s  %s" slice group port delay pins mean_ps worst_ps pin]
foreach slice $slices {
    set clock_pin [get_pins $slice/$clock_port]
    lassign [clock_arrival $clock_pin] early late
    set slew [get_property $clock_pin slew_max]
    set mean [expr {($early + $late) / 2.0 + ([interpolate $tree_early $slew] + [interpolate $tree_late $slew]) / 2.0}]

    set found [dict create]
    foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        set port [string range $name [string length $slice/] end]
        regsub {\[\d+\]$} $port {} base
        if {![dict exists $group_of $base]} {
            error "derive_budgets: $port is in no group of the pin file"
        }
        set group [dict get $group_of $base]
        if {$group in {clock scan}} continue
        set direction [get_property $pin direction]
        dict set direction_of $base $direction
        if {$direction eq "input"} {
            set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
            if {$path ne ""} {
                dict lappend found [list $group input max] [list [expr {[get_property $path arrival] - $mean}] $port]
            }
            set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
            if {$path ne ""} {
                dict lappend found [list $group input min] [list [expr {$mean - [get_property $path arrival]}] $port]
            }
        } else {
            set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
            if {$path ne ""} {
                set required [point_at $path $name required]
                dict lappend found [list $group output max] [list [expr {$mean + $period - $required}] $port]
            }
        }
    }

    # The early budget is kept as its negative, so the largest value is the
    # worst one in every column.
    dict for {key values} $found {
        lassign $key group direction delay
        set top [lindex [lsort -real -decreasing -index 0 $values] 0]
        set value [expr {$delay eq "min" ? -[lindex $top 0] : [lindex $top 0]}]
        puts $report [format "%-28s %-9s %-6s %-5s %5d %9.1f %9.1f  %s" $slice $group $direction $delay \
            [llength $values] $mean $value [lindex $top 1]]
        if {![dict exists $worst $key] || [lindex $top 0] > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list [lindex $top 0] $value "$slice/[lindex $top 1]"]
        }
    }
}
close $report

set summary [open $out_dir/worst_$corner.txt w]
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] rank value pin
    puts $summary [format "%-9s %-6s %-5s %9.1f  %s" {*}$key $value $pin]
}
close $summary
puts "derive_budgets: [llength $slices] slices at the $corner corner, report in $out_dir"

# ---------------------------------------------------------------- constraints
# The fast session writes the constraints from both corners' worst figures.
# Late budgets take the margin on top and round up to 10 ps. Early budgets
# stay at 0 ps, below every earliest arrival.
if {$corner ne "fast"} {
    exit
}
set late_margin 50
set top_run [setting TOP_RUN "the routed top"]
set budget_sdc [setting BUDGET_SDC constraints/sf_slice/budgets.sdc]
if {![file exists $out_dir/worst_slow.txt]} {
    error "derive_budgets: no slow-corner figures in $out_dir, run SF_CORNER=slow first"
}
set late [dict create]
set in [open $out_dir/worst_slow.txt r]
foreach line [split [read $in] \n] {
    if {[llength $line] < 5} continue
    lassign $line group direction delay value pin
    if {$delay eq "max"} {
        dict set late [list $group $direction] [list $value $pin]
    }
}
close $in

set out [open $budget_sdc w]
puts $out "# ============================================================================"
puts $out "# budgets.sdc"
puts $out "# sf_slice port budgets, written by flow/sf_slice/derive_budgets.tcl"
puts $out "# ============================================================================"
puts $out ""
puts $out "# Worst arrival and required time over the eight slices of $top_run"
puts $out "# ($top_db), against the mean register arrival inside each slice,"
puts $out "# plus $late_margin ps."
puts $out ""
puts $out "source /opt/signoff/sdc.tcl"
puts $out "set outside \[at_mean_arrival clk_sf\]"
set groups [dict create]
dict for {base group} $group_of {
    dict lappend groups $group $base
}
foreach group [lsort [dict keys $groups]] {
    if {$group eq "clock"} continue
    foreach direction {input output} {
        set ports {}
        foreach base [lsort [dict get $groups $group]] {
            set port_direction [expr {[dict exists $direction_of $base] ? [dict get $direction_of $base] : ""}]
            if {$group eq "scan"} {
                set port_direction [expr {$base eq "scan_out" ? "output" : "input"}]
            }
            if {$port_direction eq $direction} {
                lappend ports [expr {[dict exists $bus $base] ? "$base\[*\]" : $base}]
            }
        }
        if {![llength $ports]} continue
        if {$group eq "scan"} {
            set budget [expr {$direction eq "input" ? 500 : 300}]
            set note "scan, no functional path"
        } else {
            if {![dict exists $late [list $group $direction]]} {
                error "derive_budgets: no timed path from the top at the $group ${direction}s"
            }
            lassign [dict get $late [list $group $direction]] worst pin
            set budget [expr {int(ceil(($worst + $late_margin) / 10.0)) * 10}]
            set note [format "%s, worst %.1f ps at %s" $group $worst $pin]
        }
        set command [expr {$direction eq "input" ? "set_input_delay " : "set_output_delay"}]
        puts $out ""
        puts $out "# $note"
        puts $out "$command {*}\$outside -max [format %-4d $budget] \[get_ports {[join $ports]}\]"
        puts $out "$command {*}\$outside -min 0    \[get_ports {[join $ports]}\]"
    }
}
close $out
puts "derive_budgets: wrote $budget_sdc"
