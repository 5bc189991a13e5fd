# ============================================================================
# kit_views.tcl
# Kit views and inputs of the check scripts
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set corner_tag(slow)    SS
set corner_tag(typical) TT
set corner_tag(fast)    FF

# A check that cannot run fails, so a missing input ends the run with a FAIL
# line of its own.
proc require_files {check files} {
    foreach file $files {
        if {![file exists $file]} {
            puts "FAIL $check: missing input $file"
            exit 1
        }
    }
}

proc read_kit_lefs {} {
    global kit_dir
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $kit_dir/lef/fakeram_256x64.lef
}

proc read_kit_liberty {corner} {
    global kit_dir corner_tag
    set tag $corner_tag($corner)
    foreach vt {RVT LVT SLVT} {
        foreach {kind suffix} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz
                               SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$suffix
        }
    }
    read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib
}

# Mode constraints are read from the project's root, as in sign-off. A
# negative case points CHECK_SDC_DIR at constraints of its own.
proc mode_sdc {level mode} {
    if {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne ""} {
        return $::env(CHECK_SDC_DIR)/$mode.sdc
    }
    return constraints/$level/$mode.sdc
}

proc read_mode_sdc {level mode} {
    set file [mode_sdc $level $mode]
    require_files "$level $mode constraints" [list $file]
    read_sdc $file
    set_propagated_clock [all_clocks]
}
