# ============================================================================
# check_views.py
# Checks of the hand-off LEF and SDC files
# ============================================================================

import argparse
import re
import sys

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_load",
    "set_case_analysis", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_units",
}


def fail(messages, label):
    for message in messages:
        print(f"FAIL {label}: {message}")
    return 1 if messages else 0


# ---------------------------------------------------------------- DEF pins
def def_pins(path):
    """Ports of a DEF as {name: (direction, use)}."""
    pins = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) \+ NET \S+.*?(?:\+ DIRECTION (\S+))?.*?(?:\+ USE (\S+))?\s*$", line)
                if found:
                    pins[found.group(1)] = (found.group(2) or "", found.group(3) or "SIGNAL")
    return pins


# ---------------------------------------------------------------- LEF
def read_lef(path):
    """Size, pins {name: (direction, use, [(layer, rect)])} and obstructions {layer: [rect]}."""
    size = None
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, name = "pin", words[1]
                pins[name] = ["", "SIGNAL", []]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == name:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pins[name][0] = words[1]
            elif words[0] == "USE" and section == "pin":
                pins[name][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section == "pin":
                pins[name][2].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "RECT" and section == "obs":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return size, pins, obstructions


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
           min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def clipped(rect, size):
    return (max(rect[0], 0.0), max(rect[1], 0.0), min(rect[2], size[0]), min(rect[3], size[1]))


def check_lef(args):
    size, pins, obstructions = read_lef(args.lef)
    expected = def_pins(args.def_file)
    problems = []
    if size is None:
        problems.append("no SIZE")
        return fail(problems, "lef")

    # Pins and directions
    missing = sorted(set(expected) - set(pins))
    extra = sorted(set(pins) - set(expected))
    if missing:
        problems.append(f"{len(missing)} ports of the layout are not pins, first {missing[:3]}")
    if extra:
        problems.append(f"{len(extra)} pins are not ports of the layout, first {extra[:3]}")
    for name, (direction, use) in expected.items():
        if name in pins and direction and pins[name][0] != direction:
            problems.append(f"{name} is {pins[name][0]} in the LEF and {direction} in the layout")
        if name in pins and not pins[name][2]:
            problems.append(f"{name} has no shape")

    # Supply pins, reached from the layer above them
    supply_nets = set()
    for name in args.supply:
        net, layer, above = name.split(":")
        supply_nets.add(net)
        if net not in pins:
            problems.append(f"no supply pin {net}")
            continue
        use = pins[net][1]
        if use not in ("POWER", "GROUND"):
            problems.append(f"{net} has USE {use}")
        layers = {shape_layer for shape_layer, _ in pins[net][2]}
        if layers != {layer}:
            problems.append(f"{net} has shapes on {sorted(layers)}, not on {layer} alone")
        blocked = [rect for _, rect in pins[net][2] if any(overlap(rect, other) for other in obstructions.get(above, []))]
        if blocked:
            problems.append(f"{len(blocked)} shapes of {net} lie under an obstruction on {above}")

    # Obstructions over the die on every routing layer
    die = size[0] * size[1]
    for layer in args.blocked:
        rects = [clipped(rect, size) for rect in obstructions.get(layer, [])]
        if not rects:
            problems.append(f"no obstruction on {layer}")
            continue
        openings = [clipped(rect, size) for pin in pins.values() for shape_layer, rect in pin[2] if shape_layer == layer]
        covered = sum(area(rect) for rect in rects if rect[2] > rect[0] and rect[3] > rect[1])
        if covered + sum(area(rect) for rect in openings) < 0.99 * die:
            problems.append(f"the obstructions on {layer} cover {100 * covered / die:.1f}% of the die")

    # No signal pin under an obstruction of its own layer
    covered_pins = []
    for name, (_, use, shapes) in pins.items():
        if name in supply_nets:
            continue
        for layer, rect in shapes:
            if any(overlap(rect, blocked) for blocked in obstructions.get(layer, [])):
                covered_pins.append(f"{name} on {layer}")
    if covered_pins:
        problems.append(f"{len(covered_pins)} pin shapes lie under an obstruction, first {covered_pins[:3]}")

    if problems:
        return fail(problems, f"lef {args.lef}")
    supplies = ", ".join(f"{net} {len(pins[net.split(':')[0]][2])}" for net in args.supply)
    print(f"PASS lef {args.lef}: {len(expected)} pins, shapes per supply {supplies}, "
          f"obstructions on {' '.join(args.blocked)}, no pin covered")
    return 0


# ---------------------------------------------------------------- SDC
def check_sdc(args):
    problems = []
    delays = 0
    with open(args.sdc) as handle:
        text = handle.read()
    statement = ""
    for number, line in enumerate(text.split("\n"), start=1):
        if not statement and (not line.strip() or line.lstrip().startswith("#")):
            continue
        statement += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        words = statement.split()
        statement = ""
        command = words[0]
        if command not in SDC_COMMANDS:
            problems.append(f"line {number}: '{command}' is not a constraint")
        if "-reference_pin" in words:
            problems.append(f"line {number}: a delay against a reference pin")
        if command in ("set_input_delay", "set_output_delay"):
            delays += 1
            try:
                float(words[1])
            except ValueError:
                problems.append(f"line {number}: the delay '{words[1]}' is not a number")
        if re.search(r"\[\s*(?!get_ports|get_pins|get_clocks|get_cells|get_nets|get_lib_cells|all_inputs|all_outputs|all_clocks|list)\w+",
                      re.sub(r"\{[^{}]*\}", "{}", " ".join(words))):
            problems.append(f"line {number}: a command substitution that is not an object query")
    if delays == 0:
        problems.append("no port delay")
    if problems:
        return fail(problems[:10], f"sdc {args.sdc}")
    print(f"PASS sdc {args.sdc}: {delays} port delays as numbers, nothing sourced or computed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--supply", nargs="*", default=[], help="NET:LAYER:ABOVE")
    lef.add_argument("--blocked", nargs="*", default=[])
    sdc = views.add_parser("sdc")
    sdc.add_argument("sdc")
    args = parser.parse_args()
    sys.exit(check_lef(args) if args.view == "lef" else check_sdc(args))


if __name__ == "__main__":
    main()
