#!/usr/bin/env python3
# ============================================================================
# move_cell.py
# One placed cell of a layout moved by a site
# ============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: move_cell.py LAYOUT_DEF INSTANCE")
layout = Path(sys.argv[1])
instance = sys.argv[2].replace("[", "\\[").replace("]", "\\]")
text = layout.read_text()

pattern = re.compile(r"^(    - %s \S+ \+ PLACED \( )(\d+)( \d+ \))" % re.escape(instance), re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"{sys.argv[2]} is not placed in {layout}")
text = text[:found.start()] + found[1] + str(int(found[2]) + 460) + found[3] + text[found.end():]
layout.write_text(text)
print(f"moved {sys.argv[2]} by 0.46 um")
