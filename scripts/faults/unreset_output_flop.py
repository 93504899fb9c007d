#!/usr/bin/env python3
# ============================================================================
# unreset_output_flop.py
# Output flop of dec_valid left without reset
# ============================================================================

import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1])
port = sys.argv[2] if len(sys.argv) > 2 else "dec_valid"
text = netlist.read_text()

# Flop that drives the port, directly or through one buffer
def flop_on(net):
    return re.compile(r"(sky130_fd_sc_hd__dfrtp_\d+\s+\S+\s*\()([^;]*?\.Q\(" + re.escape(net) + r"\s*\)[^;]*?)(\);)").search(text)


found = flop_on(port)
if not found:
    buffer = re.search(r"sky130_fd_sc_hd__(?:clk)?buf_\d+\s+\S+\s*\(\s*\.A\(([^)]*?)\s*\),\s*\.X\(" + re.escape(port) + r"\)",
                       text)
    if buffer:
        found = flop_on(buffer[1].strip())
if not found:
    sys.exit(f"no flop with a reset drives {port} in {netlist}")

# Its reset is tied off and it holds its own value, so it stays unknown
pins = found[2]
pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", pins)
pins = re.sub(r"\.D\([^)]*\)", f".D({port})", pins)
text = text[:found.start(2)] + pins + text[found.end(2):]
netlist.write_text(text)
print(f"{netlist}: the flop driving {port} has no reset and holds its own value")
