# ============================================================================
# hold_cells.py
# Hold cells of the routed top against their ceilings
# ============================================================================
"""Counts the cells that hold repair added to a routed top and those whose
chain ends on a scan input. A hold cell is one that the repair names hold*,
or a delay cell (HB*), which the top's flow uses for hold alone.

    python3 checks/hold_cells.py DEF MAX_ALL MAX_SCAN LEF...
"""

import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "sf_top"))
from repeaters import read_def, read_lef_directions  # noqa: E402


def main():
    if len(sys.argv) < 5:
        print("FAIL hold_cells: usage: hold_cells.py DEF MAX_ALL MAX_SCAN LEF...")
        return 1
    def_path, max_all, max_scan, lefs = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4:]
    for path in [def_path] + lefs:
        if not os.path.isfile(path):
            print("FAIL hold_cells: missing %s" % path)
            return 1
    directions, _ = read_lef_directions(lefs)
    components, nets = read_def(def_path)

    output_net = {}
    loads = defaultdict(list)
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            if inst not in components:
                continue
            direction = directions.get((components[inst][0], pin))
            if direction is None:
                print("FAIL hold_cells: no direction for %s/%s (%s)" % (inst, pin, components[inst][0]))
                return 1
            if direction == "OUTPUT":
                output_net[inst] = name
            else:
                loads[name].append((inst, pin))

    def is_hold(name):
        return name.startswith("hold") or components[name][0].startswith("HB")

    hold = [name for name in components if is_hold(name)]
    on_scan = 0
    for inst in hold:
        queue = [inst]
        reaches_scan = False
        seen = set()
        while queue and not reaches_scan:
            cell = queue.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for load, pin in loads.get(output_net.get(cell), []):
                if is_hold(load):
                    queue.append(load)
                elif pin == "SI":
                    reaches_scan = True
        on_scan += reaches_scan

    figures = "%d hold cells (at most %d), %d of them reach a scan input (at most %d)" % (len(hold), max_all, on_scan, max_scan)
    if len(hold) > max_all or on_scan > max_scan:
        print("FAIL hold_cells: " + figures)
        return 1
    print("PASS hold_cells: " + figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
