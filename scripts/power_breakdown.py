#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power by cell group and by unit
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from unit_picture import attribute, read_def, read_lef

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
GROUPS = ("clock network", "registers", "combinational", "macros")

parser = argparse.ArgumentParser()
parser.add_argument("signoff_out")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()
folder = Path(args.signoff_out)
table = folder / "power" / "instances.tsv"
groups_log = folder / "power" / "clocks.log"
report = folder / "report.json"
for path in (table, groups_log, report):
    if not path.is_file():
        sys.exit(f"power_breakdown: no {path}")

# Clock network and register cells as the sign-off power run grouped them
group_of = {}
for line in groups_log.read_text().splitlines():
    match = re.match(r"^GROUP (clock|sequential) (\S+)$", line)
    if match:
        group_of[match.group(2).replace("\\", "")] = "clock network" if match.group(1) == "clock" else "registers"
if not group_of:
    sys.exit(f"power_breakdown: no GROUP lines in {groups_log}")


# Unit of every cell as the layout picture gives it, by name or connection,
# with the spare cells apart
units = {name.replace("\\", ""): unit for name, unit in attribute(read_def(args.def_file), read_lef(args.lef)).items()}


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    if name not in units:
        sys.exit(f"power_breakdown: {name} is not in {args.def_file}")
    return units[name]


total = defaultdict(float)
by_unit = defaultdict(lambda: defaultdict(float))
parts = defaultdict(float)
with table.open(newline="") as stream:
    rows = list(csv.DictReader(stream, delimiter="\t"))
if not rows or "total_w" not in rows[0]:
    sys.exit(f"power_breakdown: {table} has no total_w column")
for row in rows:
    name = row["instance"]
    if row["cell"] == MACRO:
        group = "macros"
    else:
        group = group_of.get(name, "combinational")
    try:
        values = {key: float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
    except (TypeError, ValueError):
        sys.exit(f"power_breakdown: unread power of {name}")
    total[group] += values["total_w"]
    by_unit[unit_of(name)][group] += values["total_w"]
    for key in ("internal_w", "switching_w", "leakage_w"):
        parts[key] += values[key]

figure = json.loads(report.read_text()).get("figures", {}).get("power_mw")
grand = sum(total.values())
print(f"Power by group, mW, from {table} ({len(rows)} instances)")
print(f"{'group':<24}{'mW':>10}{'share':>9}")
for group in GROUPS:
    print(f"{group:<24}{total[group]:>10.3f}{100 * total[group] / grand:>8.1f}%")
print(f"{'total':<24}{grand:>10.3f}")
print(f"internal {parts['internal_w']:.3f} mW, switching {parts['switching_w']:.3f} mW, "
      f"leakage {parts['leakage_w']:.3f} mW; sign-off power_mw {figure}")
print()
print("Power by unit and group, mW")
print(f"{'unit':<24}" + "".join(f"{group:>16}" for group in GROUPS) + f"{'total':>12}")
for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
    values = by_unit[unit]
    print(f"{unit:<24}" + "".join(f"{values[group]:>16.3f}" for group in GROUPS)
          + f"{sum(values.values()):>12.3f}")
if figure is None or abs(grand - float(figure)) > 0.05 * float(figure) + 0.5:
    sys.exit(f"power_breakdown: the instances add up to {grand:.3f} mW against sign-off's {figure}")
