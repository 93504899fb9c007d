#!/usr/bin/env python3
# ============================================================================
# unreset_output_flop.py
# Flop behind an output port left without reset
# ============================================================================

import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1])
port = sys.argv[2] if len(sys.argv) > 2 else "dec_valid"
text = netlist.read_text()


def net_pattern(net):
    return r"\s*" + re.escape(net) + r"\s*"


# Cell whose output pin drives a net, with its pin list
def driver(net):
    return re.compile(r"(sky130_fd_sc_hd__(\w+?)_\d+\s+\S+\s*\()([^;]*?\.(?:Q|X|Y)\(" + net_pattern(net)
                      + r"\)[^;]*?)(\);)").search(text)


# The port's flop, through any number of buffers and inverters, such as the
# port buffer and the repeaters that the flow put on the way
net = port
found = driver(net)
while found and found[2] in ("buf", "clkbuf", "inv", "clkinv"):
    net = re.search(r"\.A\(\s*([^)]*?)\s*\)", found[3])[1]
    found = driver(net)
if not found or found[2] not in ("dfrtp", "sdfrtp"):
    sys.exit(f"no flop with a reset drives {port} in {netlist}")

# Its reset is tied off and it holds its own value, so it stays unknown
pins = found[3]
pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", pins)
pins = re.sub(r"\.D\([^)]*\)", lambda _: f".D({net} )", pins)
text = text[:found.start(3)] + pins + text[found.end(3):]
netlist.write_text(text)
print(f"{netlist}: the flop driving {port} has no reset and holds its own value")
