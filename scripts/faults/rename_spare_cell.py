#!/usr/bin/env python3
# ============================================================================
# rename_spare_cell.py
# Spare cell renamed out of the cluster pattern
# ============================================================================

import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
old = sys.argv[2] if len(sys.argv) > 2 else "spare_regs_0_nand2_0"
new = sys.argv[3] if len(sys.argv) > 3 else "spare_regs_nand2_0"
text = layout.read_text()

# The component and every net connection of the cell take the new name
name = re.compile(r"(?<=[\s(])" + re.escape(old) + r"(?=\s)")
if not re.search(r"^    - " + re.escape(old) + " ", text, re.M):
    sys.exit(f"no component {old} in {layout}")
text, count = name.subn(new, text)

layout.write_text(text)
print(f"{layout}: {old} renamed {new} in {count} places")
