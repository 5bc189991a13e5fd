# ============================================================================
# repeaters.py
# Top repeaters sorted by the nets they drive
# ============================================================================
"""Reads a routed top DEF and the cell and slice LEFs, follows every repeater
back to the cell or port that drives its chain, and sorts the repeaters by
the kind of net. Long nets are checked for their share of wire on M4 and
above, which the flow gives them before repair buffers them.

    python3 flow/sf_top/repeaters.py DEF LEF... > report
"""

import re
import sys
from collections import defaultdict

LONG_SPAN_UM = 120.0
UPPER = {"M4", "M5", "M6", "M7"}


def read_lef_directions(paths):
    directions = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        header, _, routing = entry.partition("+ ROUTED")
        name = header.split()[1].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)]
        lengths = defaultdict(float)
        for segment in re.split(r"\bNEW\b", routing):
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is not None:
                    px, py = previous
                    nx = px if x == "*" else int(x)
                    ny = py if y == "*" else int(y)
                    lengths[layer] += (abs(nx - px) + abs(ny - py)) / units
                    previous = (nx, ny)
                else:
                    previous = (int(x), int(y))
        nets[name] = (pins, lengths)
    return components, nets


def is_repeater(name, master):
    if master.startswith("BUF"):
        return not name.startswith(("hold", "clkbuf", "clkload", "cts"))
    if master.startswith("INV"):
        return re.match(r"(rebuffer|load_slew|split|wire|port_buffer)", name) is not None
    return False


def main():
    def_path, lefs = sys.argv[1], sys.argv[2:]
    directions, sizes = read_lef_directions(lefs)
    components, nets = read_def(def_path)

    driver_net = {}
    input_net = {}
    net_driver = {}
    net_loads = defaultdict(list)
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, (None,))[0]
            direction = directions.get((master, pin))
            if direction == "OUTPUT":
                net_driver[name] = (inst, pin)
                driver_net[inst] = name
            elif direction == "INPUT":
                net_loads[name].append((inst, pin))
                if pin == "A":
                    input_net[inst] = name

    def source_of(inst):
        seen = 0
        while seen < 200:
            net = input_net.get(inst)
            if net is None:
                return None, None
            driver = net_driver.get(net)
            if driver is None:
                return "port", net
            master = components[driver[0]][0]
            if not is_repeater(driver[0], master):
                return driver, net
            inst = driver[0]
            seen += 1
        return None, None

    def sinks_of(inst):
        found = []
        queue = [inst]
        while queue:
            cell = queue.pop()
            net = driver_net.get(cell)
            if net is None:
                continue
            for pin in nets[net][0]:
                if pin[0] == "PIN":
                    found.append(("port", pin[1]))
            for load, pin in net_loads[net]:
                if is_repeater(load, components[load][0]):
                    queue.append(load)
                else:
                    found.append((load, pin))
        return found

    def kind(source, sinks):
        names = [s[0] for s in sinks]
        pins = [s[1] for s in sinks]
        if "SI" in pins:
            return "scan"
        if source == "port" or "port" in names:
            return "port nets"
        source_inst = source[0] if source else ""
        source_master = components.get(source_inst, ("",))[0]
        if source_master == "sf_slice":
            if any("u_bi_merge" in n for n in names):
                return "merge inputs"
            return "slice outputs"
        if any(components.get(n, ("",))[0] == "sf_slice" for n in names):
            return "slice inputs"
        if "u_clamp" in source_inst or any("u_clamp" in n or "clamp" in n for n in names):
            return "clamps"
        if "g_column" in source_inst or any("g_column" in n for n in names):
            return "column stage"
        if "spine_word" in source_inst or "u_router" in source_inst:
            return "spine broadcast"
        if source_master.startswith("TIE"):
            return "ties"
        if re.match(r"(_\d+_|remap\d+|rebuffer\d+|split\d+)$", source_inst):
            return "logic fanout"
        if source_inst.startswith("hold"):
            return "hold chains"
        return source_inst.split(".")[0].split("[")[0]

    # ---------------------------------------------------------------- chains
    # A chain is the source net of one driver and every net that its
    # repeaters drive.
    chains = defaultdict(lambda: {"repeaters": [], "nets": set()})
    for inst, (master, _, _) in components.items():
        if not is_repeater(inst, master):
            continue
        source, net = source_of(inst)
        chain = chains[(net, str(source))]
        chain["source"] = source
        chain["repeaters"].append(inst)
        chain["nets"].add(net)
        if inst in driver_net:
            chain["nets"].add(driver_net[inst])

    classes = defaultdict(lambda: {"repeaters": 0, "area": 0.0, "chains": 0, "long": 0, "wire": 0.0, "upper": 0.0})
    for chain in chains.values():
        sinks = []
        for inst in chain["repeaters"]:
            sinks.extend(sinks_of(inst))
        entry = classes[kind(chain["source"], sinks)]
        entry["chains"] += 1
        entry["repeaters"] += len(chain["repeaters"])
        entry["area"] += sum(sizes.get(components[i][0], 0.0) for i in chain["repeaters"])
        places = [components[i][1:] for i, _ in sinks if i in components]
        if chain["source"] not in (None, "port") and chain["source"][0] in components:
            places.append(components[chain["source"][0]][1:])
        if places:
            span = max(p[0] for p in places) - min(p[0] for p in places) + max(p[1] for p in places) - min(p[1] for p in places)
            if span > LONG_SPAN_UM:
                entry["long"] += 1
                for net in chain["nets"]:
                    lengths = nets[net][1]
                    entry["wire"] += sum(lengths.values())
                    entry["upper"] += sum(v for layer, v in lengths.items() if layer in UPPER)

    print("%-16s %9s %9s %7s %11s %14s" % ("class", "repeaters", "area_um2", "chains", "long_chains", "long_on_M4_up"))
    total = 0
    area = 0.0
    for name in sorted(classes, key=lambda k: -classes[k]["repeaters"]):
        entry = classes[name]
        share = "%.1f%%" % (100.0 * entry["upper"] / entry["wire"]) if entry["wire"] else "-"
        total += entry["repeaters"]
        area += entry["area"]
        print("%-16s %9d %9.1f %7d %11d %14s" % (name, entry["repeaters"], entry["area"], entry["chains"], entry["long"], share))
    print("%-16s %9d %9.1f" % ("total", total, area))

if __name__ == "__main__":
    main()
