#!/usr/bin/env python3
# ============================================================================
# power_check.py
# Macro power and sweep-window power against sign-off's figures
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Macro power rule of the specification, per macro at access duty d:
# 0.3 mW idle plus 3.7 mW at an access every cycle.
IDLE_MW = 0.3
ACCESS_MW = 3.7
MACRO_TOLERANCE = 0.05


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def need(check, *paths):
    for path in paths:
        if not Path(path).exists():
            fail(check, f"missing input {path}")


# ---------------------------------------------------------------- inputs
def figures(check, report):
    need(check, report)
    data = json.loads(Path(report).read_text())
    return data.get("figures", {})


# [power] of a sign-off configuration and of the files that it includes
def power_table(config):
    table = {}
    data = tomllib.loads(Path(config).read_text())
    included = data.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        if Path(path).exists():
            table.update(power_table(path))
    table.update(data.get("power", {}))
    return table


def bench_figures(log_text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)", log_text, re.M)}


def window(power, bench, key, default):
    value = power.get(key, default)
    if isinstance(value, str):
        if value not in bench:
            return None
        return bench[value]
    return float(value)


# ---------------------------------------------------------------- macro power
def macro(args):
    check = "macro_power"
    need(check, args.duty_log, args.config, args.design)
    level = figures(check, args.report)
    if "macro_power_mw" not in level:
        fail(check, f"no figure macro_power_mw in {args.report}")

    log_text = Path(args.duty_log).read_text()
    if "BENCH PASS" not in log_text:
        fail(check, f"the workload run in {args.duty_log} did not pass")
    per_slice = int(re.search(r"^DUTY macros_per_slice (\d+)", log_text, re.M).group(1))
    samples = [[float(word) for word in line.split()[1:]]
               for line in re.findall(r"^DUTY ([\d.]+(?: \d+)+)$", log_text, re.M)]
    samples = [[line[0]] + [int(count) for count in line[1:]] for line in samples]

    # Sign-off takes the power of the slice instance that the design names
    instance = json.loads(Path(args.design).read_text()).get("bench", {}) or {}
    match = re.search(r"u_slice_(\d)$", instance.get("instance", ""))
    slice_index = int(match.group(1)) if match else 0

    power = power_table(args.config)
    bench = bench_figures(log_text)
    start = window(power, bench, "from_ns", 0.0)
    end = window(power, bench, "to_ns", float("inf"))
    if start is None or end is None:
        fail(check, "the power window names a figure that the workload run does not print")
    inside = [line for line in samples if start <= line[0] < end]
    if len(inside) < 2:
        fail(check, f"no workload cycles in the power window {start} to {end} ns")
    cycles = len(inside) - 1
    accesses = inside[-1][1 + slice_index] - inside[0][1 + slice_index]
    duty = accesses / (cycles * per_slice)

    measured = level["macro_power_mw"] / per_slice
    rule = IDLE_MW + ACCESS_MW * duty
    deviation = measured / rule - 1.0
    figure = (f"{measured:.3f} mW per macro against {rule:.3f} mW by the rule at duty {duty:.3f} "
              f"(u_slice_{slice_index}, {cycles} cycles), {100 * deviation:+.1f}%")
    if abs(deviation) > MACRO_TOLERANCE:
        fail(check, figure)
    print(f"PASS {check}: {figure}")


# ---------------------------------------------------------------- sweep power
def sweep(args):
    check = f"sweep_power {args.level}"
    need(check, args.sweep)
    level = figures(check, args.report)
    if "power_mw" not in level:
        fail(check, f"no figure power_mw in {args.report}")
    values = dict(line.split() for line in Path(args.sweep).read_text().splitlines() if line.strip())
    swept = float(values["sweep_power_mw"])
    workload = level["power_mw"]

    # The top's own figure leaves the hardened slices out, while the sweep
    # window counts the whole cluster, so each slice adds its own run's power
    if args.block_report:
        block = figures(check, args.block_report)
        if "power_mw" not in block:
            fail(check, f"no figure power_mw in {args.block_report}")
        workload += args.block_copies * block["power_mw"]
    figure = f"{swept:.2f} mW over the sweep against {workload:.2f} mW over the workload"
    if swept >= workload:
        fail(check, figure)
    print(f"PASS {check}: {figure}")


# ---------------------------------------------------------------- adder
def adder(args):
    value = power_table(args.config).get("macro_mw", {})
    print(value.get("fakeram_256x64", 0.0) if isinstance(value, dict) else 0.0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("macro")
    command.add_argument("--report", required=True)
    command.add_argument("--duty-log", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--design", required=True)
    command.set_defaults(run=macro)

    command = commands.add_parser("sweep")
    command.add_argument("--level", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--sweep", required=True)
    command.add_argument("--block-report")
    command.add_argument("--block-copies", type=int, default=0)
    command.set_defaults(run=sweep)

    command = commands.add_parser("adder")
    command.add_argument("--config", required=True)
    command.set_defaults(run=adder)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
