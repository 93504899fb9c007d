#!/usr/bin/env python3
# ============================================================================
# break_scan_link.py
# Scan chain cut in the middle of one chain
# ============================================================================

import csv
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1])
chains = Path(sys.argv[2])
chain = sys.argv[3] if len(sys.argv) > 3 else "7"

with chains.open(newline="") as stream:
    flops = [row["instance"] for row in csv.DictReader(stream, delimiter="\t") if row["chain"] == chain]
if not flops:
    sys.exit(f"chain {chain} is not in {chains}")
# A name part picks the first flop of the chain that holds it, else the middle one
part = sys.argv[4] if len(sys.argv) > 4 else None
picked = [name for name in flops if part in name] if part else []
if part and not picked:
    sys.exit(f"chain {chain} holds no flop named like {part}")
flop = picked[0] if picked else flops[len(flops) // 2]

# The flop in the middle takes a constant on its scan input
text = netlist.read_text()
instance = re.compile(r"(?<=\s)(\\?" + re.escape(flop) + r"\s+\([^;]*?\.SCD\()[^;]*?(\)[,)])")
text, count = instance.subn(r"\g<1>1'b0\2", text, count=1)
if count != 1:
    sys.exit(f"{flop} has no scan input in {netlist}")

netlist.write_text(text)
print(f"{netlist}: chain {chain} cut at {flop}, position {flops.index(flop)} of {len(flops)}")
