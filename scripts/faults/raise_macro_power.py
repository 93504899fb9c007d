#!/usr/bin/env python3
# ============================================================================
# raise_macro_power.py
# Power report with one SRAM above its budget
# ============================================================================

import csv
import sys
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
RAISED_W = 6.0e-3

table = Path(sys.argv[1])
with table.open(newline="") as stream:
    rows = list(csv.reader(stream, delimiter="\t"))

header = rows[0]
macros = [row for row in rows[1:] if row[header.index("cell")] == MACRO]
if not macros:
    sys.exit(f"no {MACRO} in {table}")

# The first SRAM draws 6 mW, all of it internal power
row = macros[0]
extra = RAISED_W - float(row[header.index("total_w")])
row[header.index("internal_w")] = f"{float(row[header.index('internal_w')]) + extra:.6e}"
row[header.index("total_w")] = f"{RAISED_W:.6e}"

with table.open("w", newline="") as stream:
    csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(rows)
print(f"{table}: {row[0]} raised to {RAISED_W * 1e3:.1f} mW")
