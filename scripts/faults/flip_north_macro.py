#!/usr/bin/env python3
# ============================================================================
# flip_north_macro.py
# North SRAM turned so that its read port faces the die edge
# ============================================================================

import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
macro = sys.argv[2] if len(sys.argv) > 2 else r"g_detector\[1\].u_viterbi_detector.u_sram_high.u_macro"
text = layout.read_text()

# DEF writes the MX orientation of the north row as FS
placement = re.compile(r"(- " + re.escape(macro) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FS( ;)")
text, count = placement.subn(r"\1N\2", text)
if count != 1:
    sys.exit(f"{macro} is not placed in FS in {layout}")

layout.write_text(text)
print(f"{layout}: {macro} turned from FS to N")
