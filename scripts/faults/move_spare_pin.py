#!/usr/bin/env python3
# ============================================================================
# move_spare_pin.py
# One pin of a layout moved onto another net
# ============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: move_spare_pin.py LAYOUT_DEF INSTANCE PIN NET|INSTANCE/PIN")
layout = Path(sys.argv[1])
instance, pin, target = sys.argv[2:]
text = layout.read_text()

start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
statement = re.compile(r"\n    - (\S+) (.*?) ;", re.S)


def net_holding(token):
    for found in statement.finditer(nets):
        if token in found[2]:
            return found
    return None


# The pin leaves its own net
token = f"( {instance} {pin} )"
own = net_holding(token)
if not own:
    sys.exit(f"{instance}/{pin} is on no net in {layout}")

# The target is a net by name, or the net on another pin
if "/" in target:
    other = net_holding("( {} {} )".format(*target.rsplit("/", 1)))
    if not other:
        sys.exit(f"{target} is on no net in {layout}")
    target_net = other[1]
else:
    target_net = target
if target_net == own[1]:
    sys.exit(f"{instance}/{pin} is already on {target_net}")
header = re.compile(r"(\n    - " + re.escape(target_net) + r" )")
if not header.search(nets):
    sys.exit(f"net {target_net} not found in {layout}")

nets = nets[:own.start(2)] + re.sub(re.escape(token) + r"\s*", "", own[2], count=1) + nets[own.end(2):]
nets = header.sub(lambda found: found[1] + token + " ", nets, count=1)
layout.write_text(text[:start] + nets + text[end:])
print(f"{layout}: {instance}/{pin} moved from {own[1]} to {target_net}")
