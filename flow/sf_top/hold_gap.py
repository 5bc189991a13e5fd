# ============================================================================
# hold_gap.py
# Flow's hold slack against sign-off's, by endpoint
# ============================================================================

import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, slack = line.split()
            slacks[name] = float(slack)
    return slacks


flow = read(sys.argv[1])
signoff = read(sys.argv[2])
gaps = sorted(flow[name] - signoff[name] for name in flow if name in signoff)
if not gaps:
    sys.exit("hold_gap: no endpoint in both reports")
count = len(gaps)
print("hold_gap: %d endpoints, flow minus sign-off: min %.2f, median %.2f, 99th percentile %.2f, max %.2f ps"
      % (count, gaps[0], gaps[count // 2], gaps[(99 * count) // 100], gaps[-1]))
print("hold_gap: worst slack, flow %.2f ps, sign-off %.2f ps" % (min(flow.values()), min(signoff.values())))
