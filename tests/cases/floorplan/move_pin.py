# ============================================================================
# move_pin.py
# Bad placed top DEF: one fabric pin moved west
# ============================================================================

# Writes a copy of the placed top DEF in which fab2_req_valid leaves the
# north edge for the west edge, on M4 at the spine's height. The floorplan
# check must fail on pin sides for this copy.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(
    r"(- fab2_req_valid \+ NET fab2_req_valid .*?\+ PORT\s+)\+ LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)"
    r"(\s+)\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \) \w+ ;",
    re.S)
height = re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", open(source).read())

text = open(source).read()
west_y = int(height.group(1)) // 2 if height else 140000
text, count = pattern.subn(
    lambda match: f"{match.group(1)}+ LAYER M4 ( -42 -12 ) ( 42 12 ){match.group(2)}+ FIXED ( 42 {west_y} ) N ;",
    text, count=1)
if count != 1:
    sys.exit("move_pin: pin fab2_req_valid not found in " + source)
open(target, "w").write(text)
