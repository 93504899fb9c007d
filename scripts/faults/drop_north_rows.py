#!/usr/bin/env python3
# ============================================================================
# drop_north_rows.py
# Floorplan with the north third of its rows removed
# ============================================================================

import re
import sys
from pathlib import Path

floorplan = Path(sys.argv[1])
lines = floorplan.read_text().splitlines(keepends=True)

row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ")
heights = [int(found[2]) for found in map(row.match, lines) if found]
if not heights:
    sys.exit(f"{floorplan} has no rows")

# Rows that start above two thirds of the core height
bottom = min(heights)
top = max(heights)
cut = bottom + 2 * (top - bottom) // 3
kept = [line for line in lines if not ((found := row.match(line)) and int(found[2]) > cut)]

floorplan.write_text("".join(kept))
print(f"{floorplan}: {len(lines) - len(kept)} of {len(heights)} rows removed above y = {cut / 1000:.2f} um")
