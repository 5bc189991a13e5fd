# ============================================================================
# floorplan_picture.py
# Floorplan picture of the routed top
# ============================================================================

# Run as: klayout -zz -r flow/sf_top/floorplan_picture.py -rd def=TOP.def
#         -rd slice_def=SLICE.def -rd lefs="LEF ..." -rd png=OUT.png -rd width=900

import re

import klayout.db as db
import klayout.lay as lay

top_def = globals()["def"]   # noqa: F821, set by -rd
slice_def = slice_def        # noqa: F821, set by -rd
lef_files = lefs.split()     # noqa: F821, set by -rd
png_file = png               # noqa: F821, set by -rd
width = int(globals().get("width", "900"))

# ---------------------------------------------------------------- categories
# name, fill, frame and dither pattern (0 solid, 1 hollow), drawn bottom up
categories = [
    ("spine",      "#fdf3cf", "#fdf3cf", 0),
    ("slice",      "#f1f4f9", "#f1f4f9", 0),
    ("VSS",        "#dcdcdc", "#dcdcdc", 0),
    ("VDD_SF",     "#c9d7f0", "#c9d7f0", 0),
    ("VDD",        "#f4cdc2", "#f4cdc2", 0),
    ("macro",      "#a9bccf", "#4a6076", 0),
    ("other",      "#b4b4b4", "#b4b4b4", 0),
    ("column",     "#2ca02c", "#2ca02c", 0),
    ("router",     "#1f77b4", "#1f77b4", 0),
    ("xbar",       "#d62728", "#d62728", 0),
    ("merge",      "#9467bd", "#9467bd", 0),
    ("control",    "#8c564b", "#8c564b", 0),
    ("clock",      "#00b5c8", "#00b5c8", 0),
    ("slice_edge", "#1f4e9c", "#1f4e9c", 1),
    ("die",        "#000000", "#000000", 1),
    ("pin_fab",    "#ff7f0e", "#ff7f0e", 0),
    ("pin_bi",     "#bcbd22", "#bcbd22", 0),
    ("pin_west",   "#006d77", "#006d77", 0),
    ("pin_scan",   "#5b5b5b", "#5b5b5b", 0),
    ("pin_rst",    "#000000", "#000000", 0),
    ("pin_clk",    "#e6007e", "#e6007e", 0),
    ("label",      "#1f4e9c", "#1f4e9c", 1),
]

cell_groups = [
    ("column",  ("u_router.g_column",)),
    ("router",  ("u_router.", "g_ingress")),
    ("xbar",    ("u_rsp_xbar",)),
    ("merge",   ("u_bi_merge",)),
    ("control", ("u_ahb_regs", "u_reg_bridge", "u_power_ctrl", "u_counters")),
    ("clock",   ("clkbuf",)),
]

pin_groups = [
    ("pin_clk",  ("clk_sf",)),
    ("pin_fab",  ("fab",)),
    ("pin_bi",   ("bi_",)),
    ("pin_west", ("ahb_", "pwr_", "hclk", "hresetn", "test_mode", "scan_en")),
    ("pin_scan", ("scan_",)),
    ("pin_rst",  ("rst_sf_n",)),
]


def group_of(name, groups, default):
    for group, prefixes in groups:
        if name.startswith(prefixes):
            return group
    return default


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
def section(text, name):
    start = text.index("\n%s " % name)
    return text[start:text.index("\nEND %s" % name, start)]


component_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)"
                               r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)


def read_def(path):
    text = open(path).read()
    microns = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / microns for value in
           re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)", text).groups()]
    components = [(name.replace("\\", ""), master, int(x) / microns, int(y) / microns, orient)
                  for name, master, x, y, orient
                  in component_pattern.findall(section(text, "COMPONENTS"))]
    return text, microns, db.DBox(*die), components


def footprint(master, x, y, orient):
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        w, h = h, w
    return db.DBox(x, y, x + w, y + h)


# ---------------------------------------------------------------- layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {name: layout.layer(index, 0) for index, (name, *_) in enumerate(categories)}


def draw(category, box):
    top.shapes(layers[category]).insert(box)


def write(words, centre):
    label = db.DText(words, db.DTrans(centre.x, centre.y))
    label.size = 7.0
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(label)


text, microns, die, components = read_def(top_def)
draw("die", die)

# ---------------------------------------------------------------- slices and macros
_, _, _, slice_components = read_def(slice_def)
macros = [footprint(master, x, y, orient) for _, master, x, y, orient in slice_components
          if master == "fakeram_256x64"]
slice_width, slice_height = sizes["sf_slice"]
slices = []
for name, master, x, y, orient in components:
    if master != "sf_slice":
        continue
    outline = db.DBox(x, y, x + slice_width, y + slice_height)
    slices.append((name, outline))
    draw("slice", outline)
    draw("slice_edge", outline)
    write(name, outline.center())
    flip_x = orient in ("FN", "S", "MY", "R180")
    flip_y = orient in ("FS", "S", "MX", "R180")
    for macro in macros:
        left = x + slice_width - macro.right if flip_x else x + macro.left
        bottom = y + slice_height - macro.top if flip_y else y + macro.bottom
        draw("macro", db.DBox(left, bottom, left + macro.width(), bottom + macro.height()))

# ---------------------------------------------------------------- spine
# The spine is the gap between the top of the south row and the bottom of
# the north row.
middle = die.center().y
south_top = max(box.top for _, box in slices if box.center().y < middle)
north_bottom = min(box.bottom for _, box in slices if box.center().y > middle)
draw("spine", db.DBox(die.left, south_top, die.right, north_bottom))
write("spine", db.DPoint(die.left + 35.0, middle))

# ---------------------------------------------------------------- standard cells
for name, master, x, y, orient in components:
    if master == "sf_slice" or re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    draw(group_of(name, cell_groups, "other"), footprint(master, x, y, orient))

# ---------------------------------------------------------------- pins
# A pin is a fraction of a micron, so each gets a mark reaching a few
# microns into the die. Pins of the supplies are the bump ports and are left
# out.
pin_pattern = re.compile(r"^\s*-\s+(\S+)[^;]*?\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\+\s+(?:PLACED|FIXED)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
for name, *values in pin_pattern.findall(section(text, "PINS")):
    category = group_of(name.replace("\\", ""), pin_groups, None)
    if category is None:
        continue
    x1, y1, x2, y2, x, y = (int(value) / microns for value in values)
    along = max(x2 - x1, y2 - y1, 1.5) / 2
    depth = 6.0
    if category in ("pin_clk", "pin_rst"):
        along, depth = 3.0, 14.0
    if y > die.top - 1.0:
        draw(category, db.DBox(x - along, die.top - depth, x + along, die.top))
    elif y < die.bottom + 1.0:
        draw(category, db.DBox(x - along, die.bottom, x + along, die.bottom + depth))
    elif x < die.left + 1.0:
        draw(category, db.DBox(die.left, y - along, die.left + depth, y + along))
    else:
        draw(category, db.DBox(die.right - depth, y - along, die.right, y + along))

# ---------------------------------------------------------------- straps
strap_pattern = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)[^()\n]*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                           r"\s*\(\s*(\S+)\s+(\S+)\s*\)")
for net_text in re.split(r"\n\s*-\s+", section(text, "SPECIALNETS"))[1:]:
    net = net_text.split()[0]
    if net not in layers:
        continue
    for _, half, x1, y1, x2, y2 in strap_pattern.findall(net_text):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(half) / microns / 2
        x1, y1, x2, y2 = (int(value) / microns for value in (x1, y1, x2, y2))
        if x1 == x2:
            draw(net, db.DBox(x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        else:
            draw(net, db.DBox(min(x1, x2), y1 - half, max(x1, x2), y1 + half))

# ---------------------------------------------------------------- render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
cell_view = view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill_colour, frame_colour, dither) in enumerate(categories):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (index, cell_view + 1)
    props.fill_color = int(fill_colour[1:], 16)
    props.frame_color = int(frame_colour[1:], 16)
    props.dither_pattern = dither
    props.width = 2 if name in ("slice_edge", "die") else 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
window = die.enlarged(4.0, 4.0)
height = int(width * window.height() / window.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, window, False)
print("floorplan_picture: wrote %s, %d slices, %d macros per slice" % (png_file, len(slices), len(macros)))
