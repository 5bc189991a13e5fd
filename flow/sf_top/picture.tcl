# ============================================================================
# picture.tcl
# Layout picture of sf_top, drawn offscreen
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $kit_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# At the die's scale the wires and the grid hide the floorplan, so the
# picture shows the slices and the spine's cells alone.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
save_image -resolution 0.15 {*}$options $::env(PICTURE_PNG)
