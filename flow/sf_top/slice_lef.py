# ============================================================================
# slice_lef.py
# Opens the slice's M5 obstruction at its port pins
# ============================================================================
#
# python3 slice_lef.py IN.lef OUT.lef
#
# The slice's abstract covers each occupied layer with one obstruction,
# which also covers the M5 pins on its port edge, so the router can reach
# no pin without touching the obstruction. This copy opens a window in the
# M5 obstruction over each such pin, up to the window height, so a pin is
# reached in line on its own track from outside the slice. The router takes
# the obstruction for wide metal, which keeps 0.072 um from other wires, so
# the windows of neighbouring pins merge into one along the pin row. The
# slice's own layout has no M5 of another net there. M6 stays covered,
# because the slice runs M6 wires along its edge, so no via lands on a pin.

import re
import sys

SPACING = 0.072
WINDOW_TOP = 0.2

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# ---------------------------------------------------------------- port pins
pins = []
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if "USE SIGNAL" not in body:
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
            x0, y0, x1, y1 = map(float, rect)
            if layer == "M5" and y0 <= 0.0:
                pins.append((x0 - SPACING, x1 + SPACING))
pins.sort()

# ---------------------------------------------------------------- obstruction
obstructions = text.index("\n  OBS\n")
match = re.compile(r"\n(    LAYER M5 ;\n)\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) ;\n").search(text, obstructions)
if not match:
    raise SystemExit("slice_lef: no single M5 obstruction in %s" % source)
left, bottom, right, top = map(float, match.group(2, 3, 4, 5))

rects = [(left, WINDOW_TOP, right, top)]
x = left
for x0, x1 in pins:
    if x0 > x:
        rects.append((x, bottom, x0, WINDOW_TOP))
    x = max(x, x1)
if x < right:
    rects.append((x, bottom, right, WINDOW_TOP))

lines = "".join("     RECT  %.3f %.3f %.3f %.3f ;\n" % rect for rect in rects)
text = text[:match.start()] + "\n" + match.group(1) + lines + text[match.end():]
open(target, "w").write(text)
print("slice_lef: %d windows over the port pins in %s" % (len(pins), target))
