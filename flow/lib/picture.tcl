# ============================================================================
# picture.tcl
# Layout picture of a DEF, drawn offscreen
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $kit_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $::env(PICTURE_PNG)
