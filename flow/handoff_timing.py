# ============================================================================
# handoff_timing.py
# Flat hand-off slack against the sign-off figures
# ============================================================================

import argparse
import csv
import json
import re
import sys

TIMING = re.compile(r"^PASS  timing/(\S+)  worst setup slack (-?[0-9.]+) ns, worst hold slack (-?[0-9.]+) ns$")

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True)
parser.add_argument("--name", required=True, help="configuration whose rows of the figures are read")
parser.add_argument("--report", required=True, help="report.json of the sign-off run, for the figures of each run")
parser.add_argument("--log", action="append", required=True, metavar="RUN=PATH")
parser.add_argument("--tolerance", type=float, default=0.010)
args = parser.parse_args()

results = []


def result(name, ok, text):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {text}")


# Sign-off figures
figures = {}
with open(args.figures, newline="") as file:
    for row in csv.DictReader(file):
        if row["name"] == args.name:
            figures[row["figure"]] = float(row["value"])
for name in ("setup_slack_ns", "hold_slack_ns"):
    if name not in figures:
        sys.exit(f"{args.figures} has no {name} of {args.name}")

# Flat runs
slacks = {}
for entry in args.log:
    run, _, path = entry.partition("=")
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        result(f"log/{run}", False, str(error))
        continue
    found = [match for match in map(TIMING.match, lines) if match and match.group(1) == run]
    if len(found) != 1:
        result(f"log/{run}", False, f"{path} holds {len(found)} passed timing lines of {run}")
        continue
    slacks[run] = (float(found[0].group(2)), float(found[0].group(3)))

# Sign-off figures of each mode and corner
try:
    with open(args.report) as file:
        report_figures = json.load(file)["figures"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"{args.report}: no sign-off figures ({error})")

run_figures = {}
for run in slacks:
    corner, _, mode = run.partition(".")
    names = (f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns")
    missing = [name for name in names if name not in report_figures]
    if missing:
        result(f"figures/{run}", False, f"{args.report} has no {', '.join(missing)}")
        continue
    run_figures[run] = tuple(float(report_figures[name]) for name in names)

# Table
print(f"{'run':<22}  {'setup (ns)':>10}  {'sign-off':>8}  {'hold (ns)':>10}  {'sign-off':>8}")
for run, (setup, hold) in slacks.items():
    setup_figure, hold_figure = (f"{value:8.3f}" for value in run_figures.get(run, (float("nan"),) * 2))
    print(f"{run:<22}  {setup:10.3f}  {setup_figure}  {hold:10.3f}  {hold_figure}")
print(f"{'sign-off figure':<22}  {figures['setup_slack_ns']:10.3f}  {'':8}  {figures['hold_slack_ns']:10.3f}")
print()

# Each run against the sign-off run of its mode and corner
for run, (setup, hold) in slacks.items():
    if run not in run_figures:
        continue
    for side, slack, figure in zip(("setup", "hold"), (setup, hold), run_figures[run]):
        result(f"{side}/{run}", abs(slack - figure) <= args.tolerance,
               f"{slack:.3f} ns, sign-off {figure:.3f} ns, tolerance {args.tolerance:.3f} ns")

# Worst of the runs against the figures
if slacks:
    for index, side, figure in ((0, "setup", "setup_slack_ns"), (1, "hold", "hold_slack_ns")):
        run = min(slacks, key=lambda name: slacks[name][index])
        worst = slacks[run][index]
        expected = figures[figure]
        result(side, abs(worst - expected) <= args.tolerance,
               f"worst {worst:.3f} ns at {run}, sign-off figure {expected:.3f} ns, tolerance {args.tolerance:.3f} ns")
result("runs", len(slacks) == len(args.log), f"{len(slacks)} of {len(args.log)} flat runs timed")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
