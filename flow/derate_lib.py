#!/usr/bin/env python3
# ============================================================================
# derate_lib.py
# Liberty copy with its cell delays scaled
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--suffix", required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as file:
    text = file.read()

# ----------------------------------------------------------------------------
# Library name
# ----------------------------------------------------------------------------

# The early and late copies are read into one session, which refuses two
# libraries of one name
header = re.compile(r'^(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\))', re.MULTILINE)
text, renamed = header.subn(lambda match: match.group(1) + match.group(2) + "_" + args.suffix + match.group(3),
                            text, count=1)
if not renamed:
    sys.exit(f"derate_lib: no library group in {args.source}")

# ----------------------------------------------------------------------------
# Delay tables
# ----------------------------------------------------------------------------

# Only cell_rise and cell_fall scale, as set_timing_derate -cell_delay does.
# Transitions and timing checks stay as they are.
table = re.compile(r'(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^{}]*?\bvalues\s*\()([^)]*)(\))')
number = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def scale(match):
    values = number.sub(lambda value: "%.9g" % (float(value.group(0)) * args.factor), match.group(2))
    return match.group(1) + values + match.group(3)


text, tables = table.subn(scale, text)
if not tables:
    sys.exit(f"derate_lib: no cell_rise or cell_fall table in {args.source}")

with open(args.target, "w") as file:
    file.write(text)
print(f"derate_lib: {tables} delay tables of {args.source} scaled by {args.factor}")
