# ============================================================================
# gds_picture.py
# Small layout picture of a merged GDS
# ============================================================================

# Run as: klayout -zz -r flow/lib/gds_picture.py -rd gds=IN.gds -rd png=OUT.png
#         -rd width=900
# The picture shows the signal layers of the whole hierarchy.

import klayout.db as db
import klayout.lay as lay

gds_file = gds            # noqa: F821, set by -rd
png_file = png            # noqa: F821, set by -rd
width = int(globals().get("width", "900"))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
cell_view = view.load_layout(gds_file, True)
layout = view.cellview(cell_view).layout()

# ASAP7 GDS numbers: M2 to M7 on 20 to 70. M1 covers every cell row and the
# M8 and M9 straps cover the whole die, so they are left out.
colours = {
    20: "#1f77b4", 30: "#2ca02c", 40: "#d62728", 50: "#9467bd",
    60: "#ff7f0e", 70: "#17becf",
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in colours or info.datatype != 0:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{cell_view + 1}"
    props.fill_color = int(colours[info.layer][1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
