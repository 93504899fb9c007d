#!/usr/bin/env python3
# ============================================================================
# revision_netlist.py
# Metal revision bit moved from LO to HI in a netlist copy
# ============================================================================

import argparse
import re
import sys

TIE_CELL = "sky130_fd_sc_hd__conb_1"
TIE_NAME = "u_csr_regs.u_revision_ties.g_bit[{bit}].u_tie"

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--bit", type=int, default=0)
parser.add_argument("--unchanged", action="store_true", help="write the copy without the change")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()

# ----------------------------------------------------------------------------
# Tie cell of the bit
# ----------------------------------------------------------------------------
# The name is escaped in the netlist, with a space before the pin list
name = TIE_NAME.format(bit=args.bit)
pattern = re.compile(r"\b" + TIE_CELL + r"\s+\\?" + re.escape(name) + r"\s*\((.*?)\)\s*;", re.DOTALL)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"FAIL  revision_edit  {len(found)} instances of {TIE_CELL} named {name} in {args.netlist}")
instance = found[0]

pins = {}
for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(1)):
    pins[pin.group(1)] = (pin.start(2), pin.end(2), pin.group(2))
if "LO" not in pins or not pins["LO"][2].strip():
    sys.exit(f"FAIL  revision_edit  {name} drives no net from LO")

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------
# The net on LO goes to HI, and a net that HI held, which nothing reads,
# goes to LO, so that no net is left without a driver
low = pins["LO"][2]
high = pins["HI"][2] if "HI" in pins else ""
print(f"{name}: HI ({high.strip() or 'open'}), LO ({low.strip()})")

if args.unchanged:
    copy = text
    print("copy written unchanged")
else:
    body = instance.group(1)
    base = instance.start(1)
    edits = [(pins["LO"][0], pins["LO"][1], high)]
    if "HI" in pins:
        edits.append((pins["HI"][0], pins["HI"][1], low))
    else:
        edits.append((len(body), len(body), f", .HI({low})"))
    for start, end, net in sorted(edits, reverse=True):
        body = body[:start] + net + body[end:]
    copy = text[:base] + body + text[instance.end(1):]
    print(f"{name}: HI ({low.strip()}), LO ({high.strip() or 'open'}) in the copy")

with open(args.copy, "w") as file:
    file.write(copy)
