# ============================================================================
# cut_chain.py
# Bad placed DEF: one scan flop's QN left unconnected
# ============================================================================

# Writes a copy of a placed DEF in which the first flop whose QN net feeds
# another flop's SI loses its QN connection. The chain walk of the
# floorplan check stops on such a flop, and its make target must then fail.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if not nets:
    sys.exit("cut_chain: no NETS section in " + source)
for net in re.finditer(r"- \S+ (.*?);", nets.group(1), re.S):
    body = net.group(1)
    driver = re.search(r"\( (\S+) QN \)", body)
    if driver and re.search(r"\( \S+ SI \)", body):
        start = nets.start(1) + net.start(1) + driver.start()
        end = nets.start(1) + net.start(1) + driver.end()
        text = text[:start] + text[end:]
        open(target, "w").write(text)
        print("cut_chain: QN of " + driver.group(1) + " left unconnected")
        sys.exit(0)
sys.exit("cut_chain: no flop drives a scan input in " + source)
