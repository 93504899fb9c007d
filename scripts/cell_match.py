#!/usr/bin/env python3
# ============================================================================
# cell_match.py
# Cells of a changed layout matched to its start by place
# ============================================================================
"""Matches every cell of a changed layout to its start by master, place and
orientation, so that a cell that only changed its name counts as renamed.
Fails on any cell added, removed, moved or resized."""

import re
import sys
from collections import defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: cell_match.py START_DEF FINAL_DEF")

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def read_cells(path):
    cells = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
                elif line.strip().startswith("- "):
                    sys.exit("cell_match: unread component line in %s: %s" % (path, line.strip()))
    if not cells:
        sys.exit("cell_match: no components in %s" % path)
    return cells


start = read_cells(sys.argv[1])
final = read_cells(sys.argv[2])

# Cells that keep their name
moved = sorted(name for name in start if name in final and start[name][1:] != final[name][1:])
resized = sorted(name for name in start if name in final and start[name][0] != final[name][0])

# Cells whose name changed are matched by master, place and orientation
by_place = defaultdict(list)
for name in start:
    if name not in final:
        by_place[start[name]].append(name)
renamed = []
added = []
for name in sorted(final):
    if name in start:
        continue
    if by_place[final[name]]:
        renamed.append((by_place[final[name]].pop(), name))
    else:
        added.append(name)
removed = sorted(name for names in by_place.values() for name in names)

for old, new in renamed:
    print("renamed  %s -> %s" % (old, new))

passed = 0
failed = 0
for label, names in (("cells_added", added), ("cells_removed", removed), ("cells_moved", moved),
                     ("cells_resized", resized)):
    shown = ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")
    if names:
        failed += 1
        print("FAIL  %s  %d: %s" % (label, len(names), shown))
    else:
        passed += 1
        print("PASS  %s  0 of %d cells" % (label, len(final)))
print("renamed: %d" % len(renamed))
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
