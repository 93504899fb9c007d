#!/usr/bin/env python3
# ============================================================================
# trunk_run_on_met3.py
# Longest met5 run of the clock trunk moved down to met3
# ============================================================================

import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
lines = layout.read_text().splitlines(keepends=True)

header = re.compile(r"^    - (\S+) \(.*\+ NONDEFAULTRULE clock_trunk$")
segment = re.compile(r"(?:ROUTED|NEW) met5 \( (-?\d+) (-?\d+) \) \( ([-\d*]+) ([-\d*]+) \)")

# Straight met5 segments of the nets under the trunk rule
longest = None
net = None
for index, line in enumerate(lines):
    found = header.match(line.rstrip("\n"))
    if found:
        net = found[1]
    elif net and (run := segment.search(line)):
        x, y = int(run[1]), int(run[2])
        end_x = x if run[3] == "*" else int(run[3])
        end_y = y if run[4] == "*" else int(run[4])
        length = abs(end_x - x) + abs(end_y - y)
        if longest is None or length > longest[0]:
            longest = (length, net, index)
    if line.rstrip().endswith(";"):
        net = None
if longest is None:
    sys.exit(f"no clock trunk net with a met5 run in {layout}")

length, net, index = longest
lines[index] = lines[index].replace(" met5 ", " met3 ", 1)
layout.write_text("".join(lines))
print(f"{layout}: {length / 1000:.1f} um met5 run of {net} moved to met3")
