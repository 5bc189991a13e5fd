# ============================================================================
# merge_slices.py
# Places the slice's drawn layout into the top's GDS
# ============================================================================
#
# klayout -zz -rd top_gds=IN -rd slice_gds=SLICE -rd slice_lef=LEF -rd out=OUT -r merge_slices.py

import re

import pya

# ---------------------------------------------------------------- read
# The top's GDS holds each slice as an empty cell of the slice's name. The
# slice's own GDS then overwrites it, and overwrites the standard cells it
# shares with the top by identical copies, so no shape is drawn twice.
layout = pya.Layout()
layout.read(top_gds)
top = layout.top_cell()

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(slice_gds, options)

# ---------------------------------------------------------------- mirrored slices
# The DEF reader places an empty cell at the DEF location whatever its
# orientation, so a mirrored slice lands a whole slice height too low. Each
# slice is moved so that its LEF outline, turned as placed, starts at that
# location, as DEF defines it.
width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(slice_lef).read()).groups())
outline = pya.DBox(0.0, 0.0, width, height)
slice_cell = layout.cell_by_name("sf_slice")
moved = 0
for instance in top.each_inst():
    if instance.cell_index != slice_cell:
        continue
    trans = instance.dcplx_trans
    corner = (trans * outline).p1
    shift = trans.disp - pya.DVector(corner.x, corner.y)
    if shift.length() > 0.0:
        instance.dcplx_trans = pya.DCplxTrans(shift) * trans
        moved += 1

# ---------------------------------------------------------------- check
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    raise SystemExit("merge_slices: top cells %s after the merge" % " ".join(tops))
layout.write(out)
print("merge_slices: wrote %s, %d mirrored slices moved, %d empty cells: %s"
      % (out, moved, len(empty), " ".join(empty)))
