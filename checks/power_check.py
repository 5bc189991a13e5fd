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
# The Liberty view counts 0.129 mW of leakage and 2.69 pJ a clock cycle, and
# the wrapper gates the macro's clock, so the view gives 0.129 + 2.69d mW.
# The adder is the rule less the view.
VIEW_IDLE_MW = 0.129
VIEW_ACCESS_MW = 2.69
ADDER_IDLE_MW = round(IDLE_MW - VIEW_IDLE_MW, 3)
ADDER_ACCESS_MW = round(ACCESS_MW - VIEW_ACCESS_MW, 3)
MACRO_CLOCK_PIN = "clk"
ADDER_TOLERANCE_MW = 0.0015


# Window over which sign-off counted the activity
def activity_window(check, signoff, power):
    log = Path(signoff, "activity", "run.log")
    command = Path(signoff, "activity", "run.log.cmd")
    need(check, log, command)
    log_text = log.read_text()
    if "BENCH PASS" not in log_text:
        fail(check, f"the workload run in {log} did not pass")
    words = dict(re.findall(r"\+so_(from_ns|to_ns)=(\S+)", command.read_text()))
    if set(words) != {"from_ns", "to_ns"}:
        fail(check, f"no activity window in {command}")
    counted = (float(words["from_ns"]), float(words["to_ns"]))

    # The configuration names the window by the bench's figures, and the
    # activity must have been counted over exactly that window.
    bench = bench_figures(log_text)
    named = (window(power, bench, "from_ns", 0.0), window(power, bench, "to_ns", float("inf")))
    if None in named:
        fail(check, "the power window names a figure that the workload run does not print")
    if any(abs(a - b) > 1e-6 for a, b in zip(named, counted)):
        fail(check, f"activity counted from {counted[0]} to {counted[1]} ns, "
                    f"the configuration names {named[0]} to {named[1]} ns")
    return counted


def macro_instances(check, signoff, macro):
    table = Path(signoff, "power", "instances.tsv")
    need(check, table)
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:] if line.strip()]
    found = {row[0]: float(row[5]) * 1e3 for row in rows if len(row) == 6 and row[1] == macro}
    if not found:
        fail(check, f"no instance of {macro} in {table}")
    return found


# Toggle rate of each named pin in sign-off's activity file
def activity_rates(check, signoff, names):
    path = Path(signoff, "activity", "activity.tcl")
    need(check, path)
    wanted = set(names)
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    # The values come first, then the few lines that apply them.
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            break
        match = pattern.match(line)
        if not match:
            fail(check, f"unread line in {path}: {line[:80]}")
        name = match.group(1).replace("\\", "")
        if name in wanted:
            rates[name] = float(match.group(2))
    missing = wanted - set(rates)
    if missing:
        fail(check, f"no activity for {sorted(missing)[0]} in {path}")
    return rates


def macro_duty(check, signoff, config, design):
    power = power_table(config)
    start, end = activity_window(check, signoff, power)
    macros = [entry.get("name") for entry in tomllib.loads(Path(config).read_text()).get("macro", [])]
    if len(macros) != 1:
        fail(check, f"{config} must name exactly one macro")
    instances = macro_instances(check, signoff, macros[0])
    described = json.loads(Path(design).read_text())
    clock = described["clocks"][0]["port"]
    pins = [f"{name}.{MACRO_CLOCK_PIN}" for name in instances]
    rates = activity_rates(check, signoff, pins + [clock])

    # The gated macro clock toggles only in access cycles, so its rate over
    # the rate of the slice's clock is the access duty.
    duties = [rates[pin] / rates[clock] for pin in pins]
    return {
        "macro": macros[0],
        "duty": sum(duties) / len(duties),
        "instances": instances,
        "start": start,
        "end": end,
        "instance": described.get("bench", {}).get("instance", ""),
    }


def derived_adder(duty):
    return round(ADDER_IDLE_MW + ADDER_ACCESS_MW * duty, 3)


def config_adder(config, macro):
    value = power_table(config).get("macro_mw", {})
    if not isinstance(value, dict) or macro not in value:
        return None
    return float(value[macro])


def macro(args):
    check = "macro_power"
    need(check, args.config, args.design)
    report = Path(args.signoff, "report.json")
    level = figures(check, report)
    if "macro_power_mw" not in level:
        fail(check, f"no figure macro_power_mw in {report}")
    found = macro_duty(check, args.signoff, args.config, args.design)
    duty = found["duty"]
    count = len(found["instances"])

    measured = level["macro_power_mw"] / count
    rule = IDLE_MW + ACCESS_MW * duty
    deviation = measured / rule - 1.0
    cycles = found["end"] - found["start"]
    figure = (f"{measured:.3f} mW per macro against {rule:.3f} mW by the rule at duty {duty:.3f} "
              f"({found['instance']}, {cycles:.0f} ns from {found['start']:.0f}), {100 * deviation:+.1f}%")
    if abs(deviation) > MACRO_TOLERANCE:
        fail(check, figure)

    # One source for the adder: the configuration holds the value derived
    # from this run's activity, and the run added that same value.
    adder = derived_adder(duty)
    held = config_adder(args.config, found["macro"])
    if held is None or abs(held - adder) > ADDER_TOLERANCE_MW:
        fail(check, f"{args.config} holds an adder of {held} mW, this run's duty gives {adder:.3f} mW; "
                    f"run make macro-adder and sign off again. {figure}")
    used = (level["macro_power_mw"] - sum(found["instances"].values())) / count
    if abs(used - held) > ADDER_TOLERANCE_MW:
        fail(check, f"the run added {used:.3f} mW per macro, {args.config} holds {held:.3f} mW; "
                    f"sign off again. {figure}")
    print(f"PASS {check}: {figure}, adder {adder:.3f} mW")


# Rewrites the generated lines of the configuration: the comment that starts
# with GENERATED_MARK and the macro_mw line below it.
GENERATED_MARK = "# Generated by checks/power_check.py write-adder"


def write_adder(args):
    check = "macro_adder"
    need(check, args.config, args.design)
    found = macro_duty(check, args.signoff, args.config, args.design)
    duty = found["duty"]
    adder = derived_adder(duty)
    key = f"macro_mw.{found['macro']}"
    cycles = found["end"] - found["start"]
    block = [
        f"{GENERATED_MARK} from the macro clock",
        f"# activity of {found['instance']} in the slice's sign-off run, {cycles:,.0f} cycles from",
        f"# {found['start']:,.0f} to {found['end']:,.0f} ns: duty {duty:.4f}, adder "
        f"{ADDER_IDLE_MW} + {ADDER_ACCESS_MW} x {duty:.4f} = {adder:.3f} mW.",
        f"{key} = {adder:.3f}",
    ]

    lines = Path(args.config).read_text().splitlines()
    targets = [index for index, line in enumerate(lines) if line.replace(" ", "").startswith(f"{key}=")]
    if len(targets) != 1:
        fail(check, f"{args.config} must hold exactly one line {key} = ...")
    last = targets[0]
    first = last
    for index in range(last - 1, -1, -1):
        if not lines[index].startswith("#"):
            break
        if lines[index].startswith(GENERATED_MARK):
            first = index
            break
    lines[first:last + 1] = block
    Path(args.config).write_text("\n".join(lines) + "\n")
    print(f"macro_adder: {key} = {adder:.3f} mW at duty {duty:.4f}, written to {args.config}")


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

    # At the top, sign-off's workload figure already holds each slice at its
    # own run's power (its macro power is eight times the slice's figure), as
    # the sweep figure holds the slices' cells and macros, so the two compare
    # the same cluster.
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
    command.add_argument("--signoff", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--design", required=True)
    command.set_defaults(run=macro)

    command = commands.add_parser("write-adder")
    command.add_argument("--signoff", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--design", required=True)
    command.set_defaults(run=write_adder)

    command = commands.add_parser("sweep")
    command.add_argument("--level", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--sweep", required=True)
    command.set_defaults(run=sweep)

    command = commands.add_parser("adder")
    command.add_argument("--config", required=True)
    command.set_defaults(run=adder)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
