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

if len(sys.argv) != 3:
    sys.exit("usage: scan_flops.py NETLIST CHAINS_TSV")
netlist = Path(sys.argv[1])
chains = Path(sys.argv[2])

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__(?:s?e?df|dl[xr])\w*)\s+\\?(\S+)\s*\(", re.M)
SPARE = re.compile(r"^spare_.+_flop_\d+$")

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

flops = {found[2]: found[1] for found in FLOP.finditer(netlist.read_text())}
if not flops:
    sys.exit(f"no flop found in {netlist}")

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

spares = sorted(name for name in flops if SPARE.match(name))
outside = sorted(name for name in flops if name not in chain_of and not SPARE.match(name))
missing = sorted(name for name in chain_of if name not in flops)
chained_spares = sorted(name for name in chain_of if SPARE.match(name))
by_chain = Counter(chain for name, chain in chain_of.items() if name in flops)

for chain in sorted(clock_of):
    print(f"chain {chain:<3} {clock_of[chain]:<8} {by_chain[chain]:5d} flops")
clusters = {name.rsplit("_flop_", 1)[0] for name in spares}
print(f"spare flops: {len(spares)} in {len(clusters)} clusters, outside the chains")

result("scan_flops", not outside,
       f"{len(flops)} flops in the netlist: {sum(by_chain.values())} in {len(by_chain)} chains, "
       f"{len(spares)} spare, {len(outside)} in neither (limit 0){listed(outside)}")
result("chain_list", not (missing or chained_spares or repeated),
       f"{len(chain_of)} chain entries, {len(missing)} not a flop of the netlist, {len(chained_spares)} spare, "
       f"{len(repeated)} repeated (limit 0){listed(missing + chained_spares + repeated)}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
