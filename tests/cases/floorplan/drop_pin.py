# ============================================================================
# drop_pin.py
# Bad placed DEF: one port left without a pin
# ============================================================================

# Writes a copy of a placed DEF in which the named port keeps its net and
# direction but has no pin shape. The floorplan check stops on such a port,
# and its make target must then fail.

import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

name = re.escape(port)
pattern = re.compile(r"(- " + name + r" \+ NET " + name + r" [^;]*?)\s+\+ PORT\s+\+ LAYER [^;]*?\+ (?:PLACED|FIXED) \([^;]*?\) \w+ ;", re.S)
match = pattern.search(text)
if not match:
    sys.exit("drop_pin: pin " + port + " not found in " + source)
text = text[:match.start()] + match.group(1) + " ;" + text[match.end():]
open(target, "w").write(text)
