#!/usr/bin/env python3
# ============================================================================
# weak_trunk_root.py
# First cell on the rx_clk pin's net swapped for the weakest clock inverter
# ============================================================================

import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
text = layout.read_text()

# The pin's net names its loads as ( instance pin ) pairs
net = re.search(r"^    - rx_clk \(([^;]*?)\+ USE CLOCK", text, re.M | re.S)
if not net:
    sys.exit(f"no rx_clk net in {layout}")
loads = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net[1]) if inst != "PIN"]
if len(loads) != 1:
    sys.exit(f"rx_clk drives {len(loads)} cells in {layout}, expected the trunk root alone")
root = loads[0]

component = re.compile(rf"^(    - {re.escape(root)} )sky130_fd_sc_hd__\S+", re.M)
text, count = component.subn(r"\1sky130_fd_sc_hd__clkinv_1", text)
if count != 1:
    sys.exit(f"no component {root} in {layout}")
layout.write_text(text)
print(f"{layout}: {root} is now sky130_fd_sc_hd__clkinv_1")
