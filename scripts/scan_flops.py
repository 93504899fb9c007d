#!/usr/bin/env python3
# ============================================================================
# scan_flops.py
# Every netlist flop in a scan chain or spare
# ============================================================================

import csv
import re
import sys
from collections import Counter
from pathlib import Path

from spare_map import USED_ROLES, cells, read_spare_map

if len(sys.argv) not in (3, 4):
    sys.exit("usage: scan_flops.py NETLIST CHAINS_TSV [SPARE_MAP]")
netlist = Path(sys.argv[1])
chains = Path(sys.argv[2])

# Spares that a metal-only change uses are design cells, and the spare flops
# that it holds in reset stay spares behind a used gate
spare_map = read_spare_map(sys.argv[3]) if len(sys.argv) == 4 and sys.argv[3] else []
used_cells = set(cells(spare_map, USED_ROLES))
held_cells = set(cells(spare_map, ("held",)))

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__(?:s?e?df|dl[xr])\w*)\s+\\?(\S+)\s*\(", re.M)
SPARE = re.compile(r"^spare_.+_flop_\d+$")
SPARE_GATE = re.compile(r"^spare_.+_gate$")
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GATE_CELL = re.compile(r"__s?dlclkp_")
TIE_CELL = re.compile(r"__conb_")

passed = 0
failed = 0


def result(name, ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {text}")


def listed(names):
    return ": " + ", ".join(names[:5]) if names else ""


# ----------------------------------------------------------------------------
# Netlist and chain list
# ----------------------------------------------------------------------------

text = netlist.read_text()
flops = {found[2]: found[1] for found in FLOP.finditer(text)}
if not flops:
    sys.exit(f"no flop found in {netlist}")

# Pins of every cell, and the gate and tie outputs that drive a net
pins_of = {}
drivers = {}
for found in INSTANCE.finditer(text):
    cell, name = found[1], found[2]
    pins = {pin[1]: pin[2].lstrip("\\") for pin in PIN.finditer(found[3])}
    pins_of[name] = pins
    for pin in ("GCLK", "LO", "HI"):
        if pins.get(pin):
            drivers[pins[pin]] = (name, cell, pin)

with chains.open(newline="") as stream:
    rows = list(csv.DictReader(stream, delimiter="\t"))
if not rows or set(rows[0]) != {"chain", "position", "clock", "instance"}:
    sys.exit(f"{chains} has no chain, position, clock and instance columns")

chain_of = {}
clock_of = {}
repeated = []
for row in rows:
    if row["instance"] in chain_of:
        repeated.append(row["instance"])
    chain_of[row["instance"]] = int(row["chain"])
    clock_of.setdefault(int(row["chain"]), row["clock"])

# ----------------------------------------------------------------------------
# Flops by chain and spares
# ----------------------------------------------------------------------------

def is_spare(name):
    return bool(SPARE.match(name)) and name not in used_cells


def is_spare_gate(name):
    return bool(SPARE_GATE.match(name)) and name not in used_cells


spares = sorted(name for name in flops if is_spare(name))
outside = sorted(name for name in flops if name not in chain_of and not is_spare(name))
missing = sorted(name for name in chain_of if name not in flops)
chained_spares = sorted(name for name in chain_of if is_spare(name))
unmapped = sorted(name for name in used_cells | held_cells if name not in pins_of or not name.startswith("spare_"))
by_chain = Counter(chain for name, chain in chain_of.items() if name in flops)

# A spare flop behind a gate that the spare map lists as used shifts with
# that gate outside every chain. The map must list it as held, and it must
# stay in reset from its own cluster's tie, with D, SCD and SCE low.
def driver_text(net):
    if not net:
        return "unconnected"
    if net not in drivers:
        return f"on {net}"
    name, cell, pin = drivers[net]
    return f"on {net} from {name}/{pin} ({cell})"


def tied_low(net, prefix=""):
    driver = drivers.get(net)
    return bool(driver and driver[2] == "LO" and TIE_CELL.search(driver[1]) and driver[0].startswith(prefix))


behind_spare = []
behind_used = []
elsewhere = []
held_faults = []
for name in spares:
    pins = pins_of.get(name, {})
    driver = drivers.get(pins.get("CLK"))
    if driver and driver[2] == "GCLK" and GATE_CELL.search(driver[1]):
        if is_spare_gate(driver[0]):
            behind_spare.append(name)
            continue
        behind_used.append(name)
        if name not in held_cells:
            held_faults.append(f"{name} behind used gate {driver[0]} is not held in the spare map")
        cluster = name.rsplit("_flop_", 1)[0]
        print(f"spare flop behind a used gate: {name} on {driver[0]}/GCLK, RESET_B {driver_text(pins.get('RESET_B'))}")
        if not tied_low(pins.get("RESET_B"), cluster + "_"):
            held_faults.append(f"{name}/RESET_B {driver_text(pins.get('RESET_B'))}, not the LO of a {cluster} tie cell")
        for pin in ("D", "SCD", "SCE"):
            if not tied_low(pins.get(pin)):
                held_faults.append(f"{name}/{pin} {driver_text(pins.get(pin))}, not a tie cell's LO")
        continue
    elsewhere.append(f"{name}/CLK {driver_text(pins.get('CLK'))}")

for name in sorted(held_cells - set(behind_used)):
    held_faults.append(f"{name} is held in the spare map but is not a spare flop behind a used gate")

for chain in sorted(clock_of):
    print(f"chain {chain:<3} {clock_of[chain]:<8} {by_chain[chain]:5d} flops")
clusters = {name.rsplit("_flop_", 1)[0] for name in spares}
print(f"spare flops: {len(spares)} in {len(clusters)} clusters, outside the chains, "
      f"{len(behind_spare)} behind spare gates and {len(behind_used)} behind a used gate")

if spare_map:
    result("spare_map", not unmapped,
           f"{len(used_cells)} used and {len(held_cells)} held spares in the spare map, {len(unmapped)} not a spare "
           f"of the netlist (limit 0){listed(unmapped)}")
result("scan_flops", not outside,
       f"{len(flops)} flops in the netlist: {sum(by_chain.values())} in {len(by_chain)} chains, "
       f"{len(spares)} spare, {len(outside)} in neither (limit 0){listed(outside)}")
result("chain_list", not (missing or chained_spares or repeated),
       f"{len(chain_of)} chain entries, {len(missing)} not a flop of the netlist, {len(chained_spares)} spare, "
       f"{len(repeated)} repeated (limit 0){listed(missing + chained_spares + repeated)}")

result("spare_flop_gates", not elsewhere,
       f"{len(elsewhere)} of {len(spares)} spare flops on neither a spare gate's nor a used gate's GCLK "
       f"(limit 0){listed(elsewhere)}")
result("used_gate_spares", not held_faults,
       f"{len(behind_used)} spare flops behind a used gate, {len(held_faults)} faults against the spare map or the reset and ties "
       f"that hold them at 0 (limit 0){listed(held_faults)}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
