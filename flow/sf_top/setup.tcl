# ============================================================================
# setup.tcl
# sf_top layout settings by stage
# ============================================================================

set design    sf_top
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build_dir $build_root/sf_top
set kit_dir   $::env(FLOW_HOME)/platforms/asap7

source flow/lib/common.tcl
source flow/lib/scan.tcl
source tools/top_hooks.tcl

# A trial can point the top at other inputs (an earlier slice abstract, say)
# through the environment. The defaults are the flow's own outputs.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set build_dir [setting SF_TOP_BUILD $build_dir]

# ---------------------------------------------------------------- views
set tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set vt_flavours {RVT LVT SLVT}

# The slice's views come from its own flow, one Liberty file a corner.
set slice_master sf_slice
set slice_dir  [setting SF_SLICE_VIEWS $build_root/sf_slice/abstract]
set macro_lefs [list [setting SF_SLICE_LEF $slice_dir/sf_slice.lef]]
set macro_libs {}
set slice_lib(slow) $slice_dir/sf_slice_slow.lib
set slice_lib(fast) $slice_dir/sf_slice_fast.lib

# ---------------------------------------------------------------- synthesis
set netlist  [setting SF_TOP_NETLIST $build_root/synth/sf_top/sf_top.v]
set sdc_file [setting SF_TOP_SDC constraints/sf_top/func.sdc]

set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF*}

# ---------------------------------------------------------------- floorplan
# Slice origins lie on a common multiple of the site width and the M3, M4
# and M5 pitches, so every copy's pins land on the top's tracks.
set site_name      asap7sc7p5t
set place_step     0.432
set channel_width  8.0
set edge_margin    2.2

# The spine is sized from the nets of the western slices, which all run
# along it to the router at the centre, at 70% of the M4 and M6 tracks.
# M2 carries the overflow. It is never lower than 40 um, which leaves the
# router 18 um between the two rows' interface bands.
set spine_layers    {M4 M6}
set spine_track_use 0.7
set spine_min       40.0

# Rows stop two rows short of each slice, to keep the rails clear of the
# slices' grid.
set row_gap_rows   2
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# Clamps and interface registers stay in a band of the spine beside their
# slice's port edge.
set interface_depth 10.8

# ---------------------------------------------------------------- power grid
set grid_nets          {VDD VDD_SF VSS}
set rail_width         0.018
set strap5_width       0.12
set strap5_spacing     0.072
set strap5_pitch       5.4
set strap5_offset      0.300
set strap6_width       0.288
set strap6_spacing     0.096
set strap6_pitch       10.8
set strap6_offset      2.0

# The upper grid is drawn by band: M7 takes it down to the slices' M6 pins,
# M8 and M9 carry it from the bumps. An IR run on the first grid put most of
# the drop in the lateral flow along M8 and M9, so both are denser than M7.
# M8 stays within its 2 um width limit, and the M9 pair divides the bump
# pitch by an odd number, so one power strap in every bump pitch still lies
# midway between bump columns and bridges the spine.
set strap7_width       0.288
set strap7_pair        10.8
set strap8_width       2.0
set strap8_pair        6.25
set strap9_width       1.75
set strap9_pair        [expr {50.0 / 9}]
set band_gap           1.0

set bump_pitch         50.0
set bump_pad           16.0
set bridge_offset      25.0

# Via arrays between M6 and M7 and between M8 and M9 take cut pitches wider
# than the grid generator's defaults, which break the kit's via rules there.
set cut_pitch_6_7      {0.34 0.08}
set cut_pitch_8_9      0.114

# ---------------------------------------------------------------- pins
set pin_layer_h        M4
set pin_layer_v        M7
set pin_column_inset   4.0
set bi_pin_half_width  15.0
set clock_ports        {clk_sf hclk}
set west_port_patterns {ahb_* pwr_* scan_* test_mode rst_sf_n hresetn}
set west_scan_ports    {scan_in* scan_out*}
set long_net_layers    M6-M7

# ---------------------------------------------------------------- scan
# Chain 8 holds the top's clk_sf flops and chain 9 its hclk flops.
set scan_enable_port   scan_en
set scan_chains        {clk_sf {scan_in[8] scan_out[8]} hclk {scan_in[9] scan_out[9]}}
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage   {*meta*}
set scan_row_bin       2.16

# ---------------------------------------------------------------- placement
set signal_layers      M1-M7
set clock_layers       M2-M7
set place_density      0.55
set setup_margin       0
set port_buffer        BUFx4_ASAP7_75t_R
set tie_low            {TIELOx1_ASAP7_75t_R L}
set tie_high           {TIEHIx1_ASAP7_75t_R H}

# ---------------------------------------------------------------- clock tree
# clk_sf enters on the west edge and runs the length of the spine, so the
# tree is estimated on M5, where it is routed, not by the kit's mean figure.
# The tree is balanced to the insertion delay that each slice's view states
# at its clock pin.
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_wire_layer       M5
set max_clock_slew         60
set clock_cluster_size     12
set clock_cluster_diameter 25
set hold_margin            10

# ---------------------------------------------------------------- routing
# M2 takes part of the spine's long wiring beside M4 and M6.
set layer_adjustment   {M2 0.3 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set fill_cells         {}
foreach flavour {R L SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${kind}_ASAP7_75t_$flavour
    }
}

# The kit's wire values stop at M7. M8 and M9 take M7's sheet resistance
# (0.401 ohm a square at their 0.04 um width), as sign-off does.
set grid_layer_resistance {M8 1.0e-2 M9 1.0e-2}

# ---------------------------------------------------------------- loading
# The slice's Liberty differs by corner, so it is read beside the kit's
# views of each corner, before the design that instantiates it.
proc read_top_views {} {
    read_views
    foreach corner $::corners {
        read_liberty -corner $corner $::slice_lib($corner)
    }
}

proc load_top_stage {stage {tree_built 0}} {
    read_top_views
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    constrain
    set_grid_rc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    run_hook after_load
}

proc set_grid_rc {} {
    foreach {layer resistance} $::grid_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc slice_insts {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }]
}

# The spine lies between the south row's top edge and the north row's
# bottom edge.
proc spine_band {} {
    set block [ord::get_db_block]
    set y0 0.0
    set y1 [um [[$block getDieArea] yMax]]
    foreach inst [slice_insts] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set y0 [expr {max($y0, [um [$box yMax]])}]
        } else {
            set y1 [expr {min($y1, [um [$box yMin]])}]
        }
    }
    return [list $y0 $y1]
}
