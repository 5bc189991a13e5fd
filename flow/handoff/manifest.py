# ============================================================================
# manifest.py
# Gathers the hand-off files and writes their manifest
# ============================================================================

import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

LEVELS = ("sf_slice", "sf_top")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "sf_off", "shift")
RAILS = {"sf_slice": ("VDD", "VSS"), "sf_top": ("VDD", "VDD_SF", "VSS")}

TIMING_ESTIMATE = "estimate: SRAM timing from its typical-only Liberty"
POWER_ESTIMATE = "estimate: SRAM power from its abstract view and the specification's rule"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def deliverables(args):
    """Rows of (source or None, name in the hand-off, level, view, corner or mode, note)."""
    rows = []
    for level in LEVELS:
        build = os.path.join(args.build, level)
        signoff = os.path.join(args.signoff, level)
        views = os.path.join(build, "abstract")

        # Layout and netlists
        rows.append((os.path.join(build, "7_final.gds"), f"{level}/{level}.gds", level, "GDS", "",
                     "slices merged in" if level == "sf_top" else ""))
        lef = os.path.join(views, "sf_slice.lef") if level == "sf_slice" else None
        rows.append((lef, f"{level}/{level}.lef", level, "LEF", "", ""))
        rows.append((os.path.join(signoff, "layout", "final.v"), f"{level}/{level}.v", level, "netlist", "",
                     "as sign-off read it"))
        rows.append((os.path.join(build, "7_final.pg.v"), f"{level}/{level}.pg.v", level, "netlist", "",
                     "with supply pins and physical cells"))

        # Timing views by corner and mode
        for corner, tag in CORNERS:
            lib = os.path.join(views, f"sf_slice_{corner}.lib") if level == "sf_slice" else None
            rows.append((lib, f"{level}/{level}_{corner}.lib", level, "Liberty", corner, TIMING_ESTIMATE))
            rows.append((os.path.join(signoff, "parasitics", f"{tag}.spef"), f"{level}/{level}_{corner}.spef",
                         level, "SPEF", corner, "one set of RC rules serves every corner"))
            for mode in MODES:
                rows.append((None, f"{level}/{level}_{mode}_{corner}.sdc", level, "SDC", f"{mode} {corner}",
                             "port delays resolved to numbers"))

        # IR reports
        for net in RAILS[level]:
            for suffix in ("log", "voltage.csv"):
                rows.append((os.path.join(signoff, "ir", f"{net}.{suffix}"), f"{level}/ir/{net}.{suffix}",
                             level, "IR", net, POWER_ESTIMATE))

        # Pin order
        orders = sorted(glob.glob(os.path.join("flow", level, "pins.*")) +
                        glob.glob(os.path.join("flow", level, "pin_order.*")))
        if not orders:
            rows.append((os.path.join("flow", level, "pins.*"), f"{level}/pins", level, "pin order", "", ""))
        for order in orders:
            rows.append((order, f"{level}/{os.path.basename(order)}", level, "pin order", "", ""))

    intents = sorted(glob.glob("upf/*.upf"))
    if "upf/sf_top.upf" not in intents:
        intents.append("upf/sf_top.upf")
    for intent in intents:
        level = os.path.splitext(os.path.basename(intent))[0]
        rows.append((intent, f"{level}/{os.path.basename(intent)}", level, "UPF", "", ""))
    rows.append((None, "ir_summary.txt", "both", "IR summary", "", POWER_ESTIMATE))
    return rows


def signed_inputs(args, level):
    """Sign-off's verdict and its checksums of the files it judged."""
    path = os.path.join(args.signoff, level, "report.json")
    if not os.path.exists(path):
        return None, {}
    with open(path) as handle:
        report = json.load(handle)
    return report.get("verdict"), report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = deliverables(args)
    problems = []

    # Every input must be there
    for source, name, *_ in rows:
        path = source if source else os.path.join(args.out, name)
        if not os.path.isfile(path):
            problems.append(f"missing {path}")

    # The files that sign-off judged must be the ones handed over
    verdicts = {}
    for level in LEVELS:
        verdict, inputs = signed_inputs(args, level)
        verdicts[level] = verdict
        if verdict is None:
            problems.append(f"no sign-off report for {level} in {args.signoff}")
            continue
        judged = [os.path.join(args.build, level, "7_final.gds"), os.path.join(args.build, level, "7_final.def")]
        judged += [f"constraints/{level}/{mode}.sdc" for mode in MODES]
        judged += [path for path in inputs if path.startswith(os.path.join(args.build, "sf_slice", "abstract"))]
        for path in judged:
            recorded = inputs.get(os.path.normpath(path))
            if recorded is None:
                problems.append(f"sign-off of {level} did not judge {path}")
            elif not os.path.isfile(path):
                problems.append(f"missing {path}")
            elif sha256(path) != recorded:
                problems.append(f"{path} differs from the file that sign-off judged for {level}")

    if problems:
        for problem in problems:
            print(f"FAIL handoff: {problem}")
        sys.exit(1)

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()

    lines = [f"# commit\t{commit}\t{'tree modified' if changed else 'tree clean'}"]
    for level in LEVELS:
        lines.append(f"# sign-off\t{level}\t{verdicts[level]}")
    lines.append("file\tlevel\tview\tcorner or mode\tbytes\tsha256\tnote")
    for source, name, level, view, condition, note in rows:
        target = os.path.join(args.out, name)
        if source:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
        lines.append("\t".join([name, level, view, condition, str(os.path.getsize(target)), sha256(target), note]))

    with open(os.path.join(args.out, "MANIFEST.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {args.out} from commit {commit[:7]}, "
          f"{'tree modified' if changed else 'tree clean'}; sign-off {verdicts}")


if __name__ == "__main__":
    main()
