# ============================================================================
# synth.tcl
# Synthesis of one level to ASAP7 cells
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# The slow corner's cells first, since the first file sets the units, and the
# macros' views last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# DFFHQx4 has no scan twin, so every flop must be a DFFHQN for the scan swap.
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------- sources
# A hardened block below this level stays an instance, timed by its view.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
    foreach box $::env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top -language 1800-2017 {*}$boxes {*}$::env(SYNTH_FILES)

# ---------------------------------------------------------------- rules
# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off's RTL check pairs every register and the scan chain holds
# the registers the RTL has.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------- build
synthesize -effort high -stages $out_dir/stages

# ---------------------------------------------------------------- results
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

report_results                  > $out_dir/reports/results.txt
report_cell_usage -flat         > $out_dir/reports/cells.txt
report_estimate -path_count 4   > $out_dir/reports/estimate.txt
report_checks -path_count 20    > $out_dir/reports/paths.txt
report_check_types -violators   > $out_dir/reports/limits.txt
report_self_check               > $out_dir/reports/self_check.txt
