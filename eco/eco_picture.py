# ============================================================================
# eco_picture.py
# Spine of the ECO top with the new cells marked
# ============================================================================
# Run as: klayout -zz -r eco/eco_picture.py -rd def=ECO.def -rd lefs="LEF ..."
#         -rd png=OUT.png -rd width=1400

import re

import klayout.db as db
import klayout.lay as lay

eco_def = globals()["def"]   # noqa: F821, set by -rd
lef_files = lefs.split()     # noqa: F821, set by -rd
png_file = png               # noqa: F821, set by -rd
width = int(globals().get("width", "1400"))

# ---------------------------------------------------------------- categories
# name, fill, frame and dither pattern (0 solid, 1 hollow), drawn bottom up
categories = [
    ("spine",    "#fdf3cf", "#fdf3cf", 0),
    ("slice",    "#e6ebf3", "#e6ebf3", 0),
    ("cell",     "#c8c8c8", "#c8c8c8", 0),
    ("eco_fill", "#ffbf80", "#ffbf80", 0),
    ("new",      "#d62728", "#d62728", 0),
    ("flop",     "#1f77b4", "#1f77b4", 0),
    ("die",      "#000000", "#000000", 1),
]

# ---------------------------------------------------------------- read LEF
sizes = {}
for lef_file in lef_files:
    macro = None
    for line in open(lef_file):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# ---------------------------------------------------------------- read DEF
text = open(eco_def).read()
microns = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = db.DBox(*[int(value) / microns for value in
                re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)", text).groups()])
start = text.index("\nCOMPONENTS ")
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)"
                        r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        text[start:text.index("\nEND COMPONENTS", start)], re.M)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(index, 0) for index, (name, *_) in enumerate(categories)}


def footprint(master, x, y):
    w, h = sizes[master]
    return db.DBox(x, y, x + w, y + h)


# ---------------------------------------------------------------- cells
# The ECO's logic cells carry its prefix, and its flops the broadcast names.
slices = []
new_cells = 0
for name, master, x, y, _ in components:
    name = name.replace("\\", "")
    x, y = int(x) / microns, int(y) / microns
    if master == "sf_slice":
        slices.append(footprint(master, x, y))
        continue
    if name.startswith("ECO_FILL_"):
        category = "eco_fill"
    elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    elif "broadcast" in name and master.startswith("SDF"):
        category = "flop"
        new_cells += 1
    elif name.startswith("eco_"):
        category = "new"
        new_cells += 1
    else:
        category = "cell"
    box = footprint(master, x, y)
    if category in ("new", "flop"):
        box = box.enlarged(0.6, 0.6)
    top.shapes(layers[category]).insert(box)

middle = die.center().y
south_top = max(box.top for box in slices if box.center().y < middle)
north_bottom = min(box.bottom for box in slices if box.center().y > middle)
spine = db.DBox(die.left, south_top, die.right, north_bottom)
top.shapes(layers["spine"]).insert(spine)
for box in slices:
    top.shapes(layers["slice"]).insert(box)
top.shapes(layers["die"]).insert(die)

# ---------------------------------------------------------------- render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
cell_view = view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill_colour, frame_colour, dither) in enumerate(categories):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (index, cell_view + 1)
    props.fill_color = int(fill_colour[1:], 16)
    props.frame_color = int(frame_colour[1:], 16)
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.max_hier()
window = spine.enlarged(2.0, 6.0)
height = int(width * window.height() / window.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, window, False)
print("eco_picture: wrote %s, %d new cells marked" % (png_file, new_cells))
