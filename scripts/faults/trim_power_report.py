#!/usr/bin/env python3
# ============================================================================
# trim_power_report.py
# SRAM part of a sign-off power report
# ============================================================================

import csv
import json
import sys
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

if len(sys.argv) != 4:
    sys.exit("usage: trim_power_report.py SIGNOFF_FOLDER TARGET_FOLDER COMMIT_OF_THE_LAYOUT")
source = Path(sys.argv[1])
target = Path(sys.argv[2])
commit = sys.argv[3]

report = json.loads((source / "report.json").read_text())
power = report["checks"]["power"]

# Report with the power check alone
trimmed = {
    "generated": f"by scripts/faults/trim_power_report.py from the sign-off power report of the layout of commit {commit}; do not edit",
    "name": report["name"],
    "top": report["top"],
    "checks": {"power": {"status": power["status"], "items": power["items"], "notes": power["notes"]}},
}
(target / "power").mkdir(parents=True, exist_ok=True)
(target / "report.json").write_text(json.dumps(trimmed, indent=2) + "\n")

# Instance table with the SRAM rows alone
with (source / "power" / "instances.tsv").open(newline="") as stream:
    rows = list(csv.reader(stream, delimiter="\t"))
kept = [rows[0]] + [row for row in rows[1:] if row[1] == MACRO]
with (target / "power" / "instances.tsv").open("w", newline="") as stream:
    csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(kept)

print(f"{target}: power check and {len(kept) - 1} SRAM rows from {source}")
