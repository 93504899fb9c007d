# ============================================================================
# spare_map.py
# Reader of a metal-only change's spare map
# ============================================================================

import re
import sys

ROLES = ("repeater", "logic", "gate", "register", "held", "design", "revision")
USED_ROLES = ("repeater", "logic", "gate", "register")


def read_spare_map(path):
    rows = []
    with open(path) as file:
        for line in file:
            if not line.strip() or line.startswith("#") or line.startswith("cell "):
                continue
            fields = line.split(None, 4)
            if len(fields) != 5:
                sys.exit(f"unread spare map line: {line.strip()}")
            cell, cluster, role, term, pins = fields
            if role not in ROLES:
                sys.exit(f"spare map role {role} of {cell} is unknown")
            joins = {}
            for field in pins.split():
                match = re.match(r"^(\w+)=(\S+)$", field)
                if not match:
                    sys.exit(f"unread pin {field} of {cell} in the spare map")
                joins[match.group(1)] = match.group(2)
            rows.append({"cell": cell, "cluster": cluster, "role": role, "term": term, "pins": joins})
    if not rows:
        sys.exit(f"spare map {path} has no rows")
    return rows


def cells(rows, roles):
    return [row["cell"] for row in rows if row["role"] in roles]
