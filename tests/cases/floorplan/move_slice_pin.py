# ============================================================================
# move_slice_pin.py
# Bad placed slice DEF: one port moved to the north edge
# ============================================================================

# Writes a copy of the placed slice DEF in which req_valid[0] stands on the
# north edge at the same x. The floorplan check must fail on the pin order
# for this copy.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit("move_slice_pin: no DIEAREA in " + source)
top = int(die.group(4))

pattern = re.compile(r"(- req_valid\[0\] \+ NET req_valid\[0\][^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) )(-?\d+)( \) )N ;", re.S)
match = pattern.search(text)
if not match:
    sys.exit("move_slice_pin: pin req_valid[0] not found in " + source)
half_height = int(match.group(3))
text = text[:match.start()] + match.group(1) + str(top - half_height) + match.group(4) + "S ;" + text[match.end():]
open(target, "w").write(text)
