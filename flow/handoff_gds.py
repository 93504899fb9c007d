#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py
# Hand-off GDS read back against the abstract and layout
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

passed = 0
failed = 0


def result(name, ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {text}")


layout = db.Layout()
layout.read(args.gds)

# ----------------------------------------------------------------------------
# Top cell and outline
# ----------------------------------------------------------------------------

tops = [cell.name for cell in layout.top_cells()]
result("gds/top", tops == [args.top], f"top cells {', '.join(tops)}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"handoff_gds: no cell {args.top} in {args.gds}")

with open(args.lef) as file:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.MULTILINE)
if size is None:
    sys.exit(f"handoff_gds: no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
result("gds/outline",
       abs(box.left) < 0.005 and abs(box.bottom) < 0.005
       and abs(box.right - width) < 0.005 and abs(box.top - height) < 0.005,
       f"{box.left:.2f} {box.bottom:.2f} to {box.right:.2f} {box.top:.2f} um, abstract {width:.2f} by {height:.2f} um")

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------

# The DEF reader makes a cell of each via too, so only the kit's cells and
# the SRAMs are counted against the layout's components
with open(args.def_file) as file:
    components = None
    for line in file:
        match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
        if match:
            components = int(match.group(1))
            break
if components is None:
    sys.exit(f"handoff_gds: no COMPONENTS in {args.def_file}")

placed = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_"):
        placed += instance.size() if instance.is_regular_array() else 1
result("gds/instances", placed == components, f"{placed} cell and SRAM instances, {components} components in the layout")

empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
summary = f"{len(list(top.each_child_cell()))} cells under the top"
if empty:
    summary += f", {len(empty)} without shapes: {', '.join(empty[:5])}"
result("gds/cells", not empty, summary)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
