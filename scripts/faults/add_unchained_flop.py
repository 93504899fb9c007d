#!/usr/bin/env python3
# ============================================================================
# add_unchained_flop.py
# Scan flop outside both the chains and the spares
# ============================================================================

import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1])
source = sys.argv[2] if len(sys.argv) > 2 else "spare_regs_0_flop_0"
name = sys.argv[3] if len(sys.argv) > 3 else "unchained_flop"
text = netlist.read_text()

# A copy of a spare flop under a plain name, on the same nets. The spare's
# Q is open, so the copy drives nothing.
statement = re.compile(r"^( sky130_fd_sc_hd__\S+ )" + re.escape(source) + r"( \([^;]*\);\n)", re.M)
found = statement.search(text)
if not found:
    sys.exit(f"no instance {source} in {netlist}")
text = text[:found.end()] + found[1] + name + found[2] + text[found.end():]

netlist.write_text(text)
print(f"{netlist}: {name} added beside {source}")
