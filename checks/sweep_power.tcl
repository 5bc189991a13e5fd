# ============================================================================
# sweep_power.tcl
# Power of one level over the sweep window
# ============================================================================

source checks/kit_views.tcl

set level     $::env(CHECK_LEVEL)
set vcd       $::env(SWEEP_VCD)
set scope     $::env(SWEEP_SCOPE)
set adder_mw  $::env(MACRO_ADDER_MW)
set figure    $::env(CHECK_FIGURE)
set check     "sweep_power $level"

# Power is taken at the typical corner with its parasitics, as sign-off
# takes the workload's.
set slice_dir     $::env(SLICE_SIGNOFF)
set slice_netlist $slice_dir/layout/final.v
set slice_spef    $slice_dir/parasitics/TT.spef
set inputs [list $vcd $slice_netlist $slice_spef [mode_sdc $level func]]
if {$level eq "sf_top"} {
    set top_dir     $::env(TOP_SIGNOFF)
    set top_netlist $top_dir/layout/final.v
    set top_spef    $top_dir/parasitics/TT.spef
    lappend inputs $top_netlist $top_spef
}
require_files $check $inputs

# ---------------------------------------------------------------- design
read_kit_lefs
read_kit_liberty typical
read_verilog $slice_netlist
if {$level eq "sf_top"} {
    read_verilog $top_netlist
    link_design -hier sf_top
    read_spef $top_spef
    for {set index 0} {$index < 8} {incr index} {
        read_spef -path u_slice_$index $slice_spef
    }
} else {
    link_design sf_slice
    read_spef $slice_spef
}
read_mode_sdc $level func

# ---------------------------------------------------------------- activity
if {[catch {read_vcd -scope $scope $vcd} message]} {
    puts "FAIL $check: $message"
    exit 1
}

# ---------------------------------------------------------------- power
# Every cell and macro of the level, at the top with the slices inside, and
# sign-off's adder on each macro.
set corner [sta::cmd_corner]
set cells_mw [expr {1000.0 * [lindex [sta::design_power $corner] 3]}]
set macros [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]]
set total_mw [expr {$cells_mw + $macros * $adder_mw}]

file mkdir [file dirname $figure]
set out [open $figure w]
puts $out [format "sweep_power_mw %.3f" $total_mw]
puts $out [format "sweep_cells_mw %.3f" $cells_mw]
puts $out [format "sweep_macros %d" $macros]
close $out
puts [format "sweep_power $level: %.3f mW over the sweep window (%d macros)" $total_mw $macros]
