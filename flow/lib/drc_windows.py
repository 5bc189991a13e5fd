# ============================================================================
# drc_windows.py
# Which 10 um windows of a die the sign-off DRC runs have read
# ============================================================================
#
# Sign-off's DRC reads a sample of a die's 10 um windows in each run, one
# GDS file a window (drc/windowN.gds in the run's folder), and another seed
# draws others. This script reads those files and counts the distinct
# windows that the given runs reached together. It judges nothing; the DRC
# verdict of each run is sign-off's.
#
# Each window file holds the layout clipped to the window with a margin, but
# some long shapes (rails, straps) are kept whole, and a window over a macro
# holds few cells. A window's place is the median of the box centres of the
# layers whose box is between half and one and a half windows wide and high.
#
#   $PYTHON_EXE flow/lib/drc_windows.py --die 178.2 120.42 RUN_DIR...

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path, pitch):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        if box.empty():
            continue
        if not (0.5 * pitch[0] <= box.width() <= 1.5 * pitch[0]):
            continue
        if not (0.5 * pitch[1] <= box.height() <= 1.5 * pitch[1]):
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        return None
    xs.sort()
    ys.sort()
    return (int(math.floor(xs[len(xs) // 2] / pitch[0])), int(math.floor(ys[len(ys) // 2] / pitch[1])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    # The die is cut into whole numbers of windows of about 10 um.
    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    pitch = (args.die[0] / columns, args.die[1] / rows)
    union = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"FAIL drc_windows: no window files in {run}/drc")
        windows = set()
        for path in files:
            window = window_of(path, pitch)
            if window is None:
                sys.exit(f"FAIL drc_windows: no clipped layer in {path}")
            windows.add(window)
        print(f"drc_windows {run}: {len(files)} files, {len(windows)} windows")
        if len(windows) != len(files):
            sys.exit(f"FAIL drc_windows: {len(files)} files of {run} fall in {len(windows)} windows")
        union |= windows
    total = columns * rows
    print(f"drc_windows: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%) "
          f"read by {len(args.runs)} runs")


if __name__ == "__main__":
    main()
