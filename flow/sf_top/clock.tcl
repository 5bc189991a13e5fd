# ============================================================================
# clock.tcl
# sf_top clock trees and repair after them
# ============================================================================

source flow/sf_top/setup.tcl
load_top_stage 4_place

# ---------------------------------------------------------------- trees
# One tree a clock from its port. Each slice's clock pin is a sink of the
# clk_sf tree with the insertion delay of the slice's view.
set_wire_rc -clock -layer $clock_wire_layer
run_hook top_estimates
set_max_transition $max_clock_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
repair_clock_nets

# The tree builder puts the root buffer of a gated sub-tree at the centre of
# its sinks, which for a response buffer's entry lay up to 63 um from the
# clock gate, and an ICGx1 drove that wire with 190 to 300 ps of slew after
# routing. Each such root buffer is moved beside its clock gate, and drives
# the longer wire to its leaves itself.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} continue
    set root [lindex $loads 0]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    lassign [$gate getLocation] x y
    $root setLocation $x $y
    incr moved
}
detailed_placement
puts "clock: $moved gated sub-tree roots moved beside their clock gates"
estimate_parasitics -placement
puts "clock: [strengthen_clock_drivers $max_clock_slew] clock drivers strengthened"
run_hook after_clock_tree

# ---------------------------------------------------------------- scan chains again
# Each chain is stitched again in the order of its tree, starting beside its
# scan input, so that most links join two flops of one leaf net. Stitched
# in snake order, 4,109 of the release 1.0 layout's 7,357 hold cells sat on
# scan inputs. A link longer than the repeater spacing, such as the last
# one back to the west edge, gets evenly spaced buffers. repair_design would
# do it too, but also buffers again the long nets that timing repair left
# bare on purpose (497 buffers in one trial).
set chained 0
foreach {clock ports} $scan_chains {
    lassign $ports in_port out_port
    set start [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
    set order [clock_tree_order [[$block findBTerm $clock] getNet] [list [$start xMin] [$start yMin]]]
    set order [keep_sync_pairs $order $sync_first_stage]
    restitch_scan_chain $order $in_port $out_port
    incr chained [llength $order]
}
if {$chained != [llength [scan_flops]]} {
    error "clock: the chains hold $chained of [llength [scan_flops]] scan flops"
}
# Each link is known by the pin at its far end, so that a buffer drives that
# pin alone and never the functional loads of the same flop.
set links {}
foreach inst [scan_flops] {
    lappend links [$inst findITerm SI]
}
foreach {clock ports} $scan_chains {
    foreach iterm [[[$block findBTerm [lindex $ports 1]] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend links [[$iterm getInst] findITerm A]
        }
    }
}
set link_buffers 0
foreach load $links {
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set span [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$span <= $repeater_spacing} continue
    set count [expr {int(ceil($span / $repeater_spacing)) - 1}]
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    for {set step $count} {$step >= 1} {incr step -1} {
        set x [um [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}]]
        set y [um [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]]
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name scan_link -net_name scan_link]
        set pin "[$buffer getName]/A"
        incr link_buffers
    }
}
puts "clock: $link_buffers buffers on long scan links"
detailed_placement

# ---------------------------------------------------------------- constraints again
# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
constrain
set_grid_rc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
run_hook top_estimates

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
set_dont_use $weak_repeaters
hold_port_buffers 1
repair_timing -setup -setup_margin $setup_margin
hold_port_buffers 0
unset_dont_use $weak_repeaters
repair_hold
detailed_placement
check_placement

run_hook after_clock
save_stage 5_cts 1
report_stage 5_cts
report_cell_classes 5_cts
report_clock_skew > $build_dir/reports/5_cts.skew.txt

