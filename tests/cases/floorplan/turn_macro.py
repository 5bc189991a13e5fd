# ============================================================================
# turn_macro.py
# Bad placed DEF: one bank-0 macro turned away
# ============================================================================

# Writes a copy of the placed slice DEF in which the first macro of bank 0 is
# placed in R0, so its pin edge faces the west end instead of the centre.
# The floorplan check must fail on macro orientation for this copy.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"(- g_bank\\\[0\\\]\.u_bank\.g_way\\\[0\\\]\.u_sram\.u_macro fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)")

text = open(source).read()
text, count = pattern.subn(lambda match: match.group(1) + "N", text, count=1)
if count != 1:
    sys.exit("turn_macro: macro of bank 0, way 0 not found in " + source)
open(target, "w").write(text)
