#!/usr/bin/env python3
# ============================================================================
# macro_power.py
# Power of each SRAM macro against its budget
# ============================================================================

import csv
import json
import re
import sys
from pathlib import Path

TOP = "ojai_dfe"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_COUNT = 6
LIMIT_MW = 5.0

passed = 0
failed = 0


def result(name, ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {text}")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else f"build/signoff/{TOP}")

    # Report
    try:
        report = json.loads((folder / "report.json").read_text())
        power = report["checks"]["power"]
        status = power["status"]
        totals = [item["text"] for item in power["items"] if item["name"] == "total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        result("report", False, f"no power check in {folder / 'report.json'} ({error})")
        finish()
    if report.get("top") != TOP or status == "error":
        result("report", False, f"the power check of {report.get('top')} ended as {status}")
        finish()

    # Instances
    table = folder / "power" / "instances.tsv"
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    try:
        with table.open(newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
        if not rows or rows[0] != expected:
            raise ValueError(f"header {rows[0] if rows else 'missing'}")
        macros = {row[0]: float(row[5]) * 1e3 for row in rows[1:] if row[1] == MACRO}
    except (OSError, ValueError, IndexError) as error:
        result("instances", False, f"{table} is not read ({error})")
        finish()

    # Budget
    found = re.search(r"mode \S+, corner \S+", totals[0]) if totals else None
    where = found[0] if found else f"power check {status}"
    result("macro_count", len(macros) == MACRO_COUNT, f"{len(macros)} instances of {MACRO} (expected {MACRO_COUNT})")
    for name, milliwatts in sorted(macros.items()):
        result(name, milliwatts <= LIMIT_MW,
               f"{milliwatts:.3f} mW (limit {LIMIT_MW:.1f}) in {where}, an estimate from the typical-only view")
    finish()


main()
