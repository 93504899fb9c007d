#!/usr/bin/env python3
# ============================================================================
# revision_bit_low.py
# Metal revision bit moved back from HI to LO
# ============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: revision_bit_low.py NETLIST BIT")
netlist = Path(sys.argv[1])
name = f"u_csr_regs.u_revision_ties.g_bit[{sys.argv[2]}].u_tie"
text = netlist.read_text()

# The net that HI drives goes to LO, and HI is left open
tie = re.compile(r"(sky130_fd_sc_hd__conb_1\s+\\?" + re.escape(name) + r"\s*\()(.*?)(\)\s*;)", re.S)
found = list(tie.finditer(text))
if len(found) != 1:
    sys.exit(f"{len(found)} tie cells named {name} in {netlist}")
pins = dict(re.findall(r"\.(HI|LO)\(\s*([^()]*?)\s*\)", found[0][2]))
if not pins.get("HI"):
    sys.exit(f"{name} drives no net from HI in {netlist}")

text = text[:found[0].start(2)] + f".LO({pins['HI']})" + text[found[0].end(2):]
netlist.write_text(text)
print(f"{netlist}: {name} drives {pins['HI']} from LO, was HI")
