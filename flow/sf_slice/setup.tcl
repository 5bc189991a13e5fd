# ============================================================================
# setup.tcl
# sf_slice layout settings by stage
# ============================================================================

set design    sf_slice
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build_dir $build_root/sf_slice
set kit_dir   $::env(FLOW_HOME)/platforms/asap7

source flow/lib/common.tcl
source flow/lib/scan.tcl

# ---------------------------------------------------------------- views
set tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $kit_dir/lef/fakeram_256x64.lef]

set cell_gds   [list \
    $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF
set vt_flavours {RVT LVT SLVT}
set macro_libs [list $kit_dir/lib/NLDM/fakeram_256x64.lib]

# ---------------------------------------------------------------- synthesis
set netlist   $build_root/synth/sf_slice/sf_slice.v
set sdc_file  constraints/sf_slice/func.sdc

# Cells that repair must not add
#   DFFHQx4_*     has no scan twin, so the scan swap could not take it
#   *x1p*_ASAP7*  NAND2x1p5 and NOR2x1p5, narrow cells with hard pin access
#   *xp*_ASAP7*   fractional-drive gates and inverters, hard pin access
#   ICG*          clock gates come from the RTL wrapper and are kept as built
#   SDF*          scan flops enter only by the swap, and SDFL is falling-edge
# The HB delay cells match *xp* but are freed again for hold repair. At the
# fast corner HB4xp67 delays about 34 ps in the width of a BUFx4, where a
# BUFx2 gives 13 ps, and shift paths took up to three BUFx2 in series.
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF*}
set hold_cells     {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ---------------------------------------------------------------- floorplan
# Utilization counts macros. Cells after routing measure 1.27 times the
# synthesized area. The outline is planned at 57%, one point above the
# target, because the die goal of 21,550 um2 at 1.5:1 leaves no room for
# the 21,170 um2 core that 56% would take.
set target_utilization  0.56
set planned_utilization 0.57
set aspect_ratio        1.5
set cell_area_growth    1.27
set core_margin         1.08
set site_name           asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# Macros of one bank stand in two columns, with every pin edge facing the
# centre. The channel between the columns and the band beside the inner
# column are kept free of rows by the halo, so no short rows are left.
set macro_pattern      {fakeram_256x64}
set macro_clock_pin    clk
set bank_of_macro      {g_bank\\?\[(\d)}
set macro_column_gap   8.0
set macro_halo_x       4.0
set macro_halo_y       1.08
set macros_per_column  2

# Stacked macros stand 80 M4 pitches apart. Beyond both halos this leaves a
# band of at least five rows, which holds the macros' clock gates beside
# their clock pins.
set macro_stack_gap    3.84

# Ports face the spine on the south edge, in the order of the pin file.
set port_edge          bottom
set port_layer         M5
set clock_port         clk_sf
set pin_file           flow/sf_slice/pins.txt

# ---------------------------------------------------------------- power grid
set grid_pin_layer     M6
set rail_width         0.018
set rail_pitch         0.54
set strap5_width       0.12
set strap5_spacing     0.072
set strap5_pitch       5.4
set strap6_width       0.288
set strap6_spacing     0.096
set strap6_pitch       5.4

# ---------------------------------------------------------------- scan
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage   {*.meta}
set scan_row_bin       2.16

# ---------------------------------------------------------------- placement
set place_density      0.62
set port_buffer        BUFx2_ASAP7_75t_R
# Synthesis may take its tie cells from any flavour, so every flavour's
# ties are split, one for each load.
set tie_pins {}
foreach flavour {R L SL} {
    lappend tie_pins TIELOx1_ASAP7_75t_$flavour/L TIEHIx1_ASAP7_75t_$flavour/H
}
set setup_margin       0
set hold_margin        10

# ---------------------------------------------------------------- clock tree
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_wire_layer   M5
set max_clock_slew     60

# Small leaf clusters keep the slew at the flops within the limit at the
# slow corner, which the kit's default clusters miss by about 30 ps.
set clock_cluster_size     12
set clock_cluster_diameter 25

# ---------------------------------------------------------------- routing
set signal_layers      M2-M6
set clock_layers       M4-M6
set layer_adjustment   {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15}
set diode_cell         {}
set fill_cells         {}
foreach flavour {R L SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${kind}_ASAP7_75t_$flavour
    }
}
