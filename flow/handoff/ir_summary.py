# ============================================================================
# ir_summary.py
# Worst static drop per rail and the summed 1.25x figure
# ============================================================================

import argparse
import json
import os
import re
import sys

# Static drop is linear in the load current, so the drop at 1.25 times the
# workload is 1.25 times the drop that sign-off reads at the workload.
LOAD_SCALE = 1.25
RAIL_LIMIT_PCT = 3.0

ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
POWER = re.compile(r"^Total power\s*:\s*(\S+) W", re.M)


def rails(run_dir, level, rename):
    """{rail: figures} from one level's sign-off run."""
    with open(os.path.join(run_dir, "report.json")) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"FAIL ir_summary: {run_dir} has no ir check")
    found = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = ITEM.search(item["text"])
        if not match:
            sys.exit(f"FAIL ir_summary: unread item {item['name']} in {run_dir}: {item['text']}")
        log = os.path.join(run_dir, "ir", f"{net}.log")
        with open(log) as handle:
            power = POWER.search(handle.read())
        if not power:
            sys.exit(f"FAIL ir_summary: no total power in {log}")
        pct, limit, mv, where, x, y = match.groups()
        found[rename.get(net, net)] = {
            "level": level, "net": net, "pct": float(pct), "limit": float(limit), "mv": float(mv),
            "where": where, "x": float(x), "y": float(y), "watts": float(power.group(1)),
            "status": item["status"],
        }
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off folder")
    parser.add_argument("--slice-rail", default="VDD=VDD_SF", help="slice net=top rail")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    net, rail = args.slice_rail.split("=")
    top = rails(args.top, "sf_top", {})
    block = rails(args.slice, "sf_slice", {net: rail})

    problems = []
    for figures in list(top.values()) + list(block.values()):
        if figures["watts"] <= 0.0:
            problems.append(f"{figures['level']} {figures['net']} carries no load in its report")
        if figures["status"] != "pass":
            problems.append(f"{figures['level']} {figures['net']} did not pass sign-off's ir check")
    for name in block:
        if name not in top:
            problems.append(f"the slice's rail {name} is not a rail of the top")

    lines = ["Worst static drop per rail at the workload's power, from sign-off's ir check", ""]
    lines.append(f"{'Level':<9} {'Rail':<7} {'Net':<7} {'Drop %':>7} {'mV':>6} {'Limit %':>8} {'Load W':>9}  Worst at")
    for figures in list(top.values()) + list(block.values()):
        lines.append(f"{figures['level']:<9} {rail if figures['level'] == 'sf_slice' and figures['net'] == net else figures['net']:<7} "
                     f"{figures['net']:<7} {figures['pct']:>7.4f} {figures['mv']:>6.2f} {figures['limit']:>8.2f} "
                     f"{figures['watts']:>9.2e}  {figures['where']} ({figures['x']:.3f}, {figures['y']:.3f})")
    lines += ["", f"Summed over both levels at {LOAD_SCALE} times the workload, against {RAIL_LIMIT_PCT}%", ""]
    lines.append(f"{'Rail':<7} {'Top %':>7} {'Slice %':>8} {'Sum %':>7} {'At 1.25x %':>11} {'Limit %':>8}  State")
    for name in sorted(top):
        share = block[name]["pct"] if name in block else 0.0
        total = top[name]["pct"] + share
        scaled = LOAD_SCALE * total
        state = "met" if scaled <= RAIL_LIMIT_PCT else "missed"
        if scaled > RAIL_LIMIT_PCT:
            problems.append(f"{name} drops {scaled:.2f}% at {LOAD_SCALE} times the workload")
        lines.append(f"{name:<7} {top[name]['pct']:>7.4f} {share:>8.4f} {total:>7.4f} {scaled:>11.4f} {RAIL_LIMIT_PCT:>8.2f}  {state}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in problems:
        print(f"FAIL ir_summary: {problem}")
    if problems:
        os.remove(args.out)
        sys.exit(1)
    print(f"PASS ir_summary: every rail within {RAIL_LIMIT_PCT}% at {LOAD_SCALE} times the workload")


if __name__ == "__main__":
    main()
