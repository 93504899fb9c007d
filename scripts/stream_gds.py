#!/usr/bin/env python3
# ============================================================================
# stream_gds.py
# Merges the routed DEF with cell and macro GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

# Routing layers (li1, met1 to met5) whose pin shapes are also drawn as metal
PIN_LAYERS = range(67, 73)
PIN_DATATYPE = 16
METAL_DATATYPE = 20

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------

# The LEF paths are given in full, because the technology's own list counts
# from the DEF's folder and a miss only warns, with the vias lost.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.paths_relative_to_cwd = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Cell and macro layouts
# ----------------------------------------------------------------------------

placed = {layout.cell(index).name for index in top.each_child_cell()}
merged = set()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    for name in sorted(placed - merged):
        cell = source.cell(name)
        if cell is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(cell)
        merged.add(name)

# Every placed LEF macro must have found its layout
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
missing = sorted((placed & macros) - merged)
if missing:
    sys.exit("stream_gds: no GDS for " + ", ".join(missing[:20]))

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# Pins come out on datatype 16 only. They are copied to the drawing datatype,
# or the wires of the level above can stop short of them.
copied = 0
for number in PIN_LAYERS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    metal = layout.layer(number, METAL_DATATYPE)
    shapes = top.shapes(pins)
    top.shapes(metal).insert(shapes)
    copied += shapes.size()

layout.write(args.out)
print(f"stream_gds: {len(merged)} cells merged, {copied} pin shapes copied, wrote {args.out}")
