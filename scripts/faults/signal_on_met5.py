#!/usr/bin/env python3
# ============================================================================
# signal_on_met5.py
# Signal net given an extra met5 wire
# ============================================================================

import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
net = sys.argv[2] if len(sys.argv) > 2 else "dec_valid"
text = layout.read_text()

start = re.search(r"^    - " + re.escape(net) + r" \(.*\+ USE SIGNAL\n", text, re.MULTILINE)
if not start:
    sys.exit(f"signal net {net} not found in {layout}")
end = text.index(" ;\n", start.end())

# A 10 um met5 wire from the first point of the routing
first = re.search(r"ROUTED \S+ \( (-?\d+) (-?\d+) \)", text[start.end():end])
if not first:
    sys.exit(f"net {net} is not routed in {layout}")
x, y = int(first[1]), int(first[2])
wire = f"\n      NEW met5 ( {x - 10000} {y} ) ( {x} * )"

layout.write_text(text[:end] + wire + text[end:])
print(f"{layout}: met5 wire added to {net} at ({(x - 10000) / 1000:.2f}, {y / 1000:.2f}) um")
