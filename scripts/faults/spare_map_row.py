#!/usr/bin/env python3
# ============================================================================
# spare_map_row.py
# One row of a spare map dropped or changed
# ============================================================================

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("map")
parser.add_argument("cell")
parser.add_argument("--drop", action="store_true")
parser.add_argument("--role")
parser.add_argument("--to-cell")
args = parser.parse_args()

path = Path(args.map)
lines = path.read_text().splitlines(keepends=True)
rows = [index for index, line in enumerate(lines) if line.split(None, 1)[:1] == [args.cell]]
if len(rows) != 1:
    sys.exit(f"{args.cell} has {len(rows)} rows in {path}")
index = rows[0]
fields = lines[index].split(None, 4)

if args.drop:
    del lines[index]
    change = "dropped"
else:
    if args.role:
        fields[2] = args.role
    if args.to_cell:
        fields[0] = args.to_cell
    lines[index] = "  ".join(fields[:4]) + "  " + fields[4]
    change = "now " + " ".join(fields[:3])

path.write_text("".join(lines))
print(f"{path}: row of {args.cell} {change}")
