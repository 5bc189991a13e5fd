# ============================================================================
# def2gds.py
# Merges a routed DEF with the cells' GDS
# ============================================================================
#
# klayout -zz -rd tech=LYT -rd lefs="A B" -rd def_file=IN -rd gds="C D" -rd out=OUT -r def2gds.py

import pya

# ---------------------------------------------------------------- read the DEF
# Cells come in as empty placeholders, which the drawn layouts then fill by
# name. The macros have no drawn layout and stay empty. The DEF is read in
# the database unit of the drawn cells, because reading them later resets the
# unit without scaling what is already there.
cell_layout = pya.Layout()
cell_layout.read(gds.split()[0])

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.dbu = cell_layout.dbu
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------- cells
for path in gds.split():
    layout.read(path)

# Drawn cells that the design does not use are dropped.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
layout.write(out)
print("def2gds: wrote %s with %d empty cells: %s" % (out, len(empty), " ".join(empty)))
