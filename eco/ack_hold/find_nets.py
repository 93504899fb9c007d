#!/usr/bin/env python3
# ============================================================================
# find_nets.py
# Nets of the acknowledge hold change in the release 2.1 layout
# ============================================================================
"""Find the nets and design cells that the acknowledge hold change joins in
the routed release 2.1 layout, and write them as a Tcl dictionary for the
layout change together with a readable table and the new scan chains."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "eco" / "sqi_alarm"))
from find_nets import Layout, read_def, read_liberty, register  # noqa: E402
from spare_map import read_spare_map  # noqa: E402


def map_term(name):
    match = re.match(r"^<(\w+)>$", name)
    return match.group(1) if match else None


# A spare is free when every pin is on its own cluster's ties or clock
def is_free(layout, cell, cluster):
    own = {cluster + "_lo", cluster + "_hi", cluster + "_gclk"}
    for (inst, pin), net in layout.pin_net.items():
        if inst == cell and net not in own and not net.startswith("rx_clk_spare_tap"):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    masters = {master for master, _, _ in components.values()}
    layout = Layout(components, nets, read_liberty(args.lib, masters))
    spare_map = read_spare_map(args.spare_map)
    found = {}
    notes = {}

    # Used spares must exist, be free, and the clusters must be on rx_clk
    clusters = {}
    for row in spare_map:
        if row["role"] in ("design", "revision"):
            continue
        cell = row["cell"]
        if cell not in components:
            sys.exit("find_nets: the spare map names %s, which is not in the layout" % cell)
        if not is_free(layout, cell, row["cluster"]):
            sys.exit("find_nets: %s is already used in the layout" % cell)
        clusters.setdefault(row["cluster"], []).append(cell)
    for cluster in clusters:
        clock = layout.net_of(cluster + "_gate", "CLK") or ""
        if "rx_clk" not in clock:
            sys.exit("find_nets: the gate of %s is on %s, not on rx_clk" % (cluster, clock or "no net"))

    # Two pairs of flops, each chained in map order: the synchronizer, whose
    # first flop takes the reg side's view, and the state
    pairs = {}
    for row in spare_map:
        if row["role"] == "register":
            pairs.setdefault(row["cluster"], []).append(row)
    sync = [[row["cell"] for row in rows] for rows in pairs.values() if rows[0]["pins"].get("D") == "<port_rx_running>"]
    state = [[row["cell"] for row in rows] for rows in pairs.values() if rows[0]["pins"].get("D") != "<port_rx_running>"]
    if len(pairs) != 2 or len(sync) != 1 or any(len(rows) != 2 for rows in pairs.values()):
        sys.exit("find_nets: the spare map's registers are not a synchronizer pair and a state pair")
    sync, state = sync[0], state[0]

    def copy_of(net, point, polarity=1):
        candidates = [name for name, sign in layout.copies(net).items() if sign == polarity]
        return layout.nearest(candidates, point), "%d nets carry it" % len(candidates)

    # The reg side's view of the rx reset, at the synchronizer
    source = register(layout, "u_csr_port.u_rx_busy_sync.q")
    found["port_rx_running"], notes["port_rx_running"] = copy_of(
        layout.net_of(source, "Q"), layout.place(sync[0]))

    # rx reset clear of csr_regs, at the state flops
    clear = register(layout, "u_csr_regs.u_rx_clear_sync.q")
    found["rx_running"], notes["rx_running"] = copy_of(layout.net_of(clear, "Q"), layout.place(state[0]))

    # Acknowledge flop and the next state that the design gives it
    ack = register(layout, "u_csr_regs.rx_ack")
    found["rx_ack_flop"] = ack
    found["rx_ack_d"] = layout.net_of(ack, "D")
    found["rx_ack"] = layout.net_of(ack, "Q")

    # Scan: for each pair, the rx_clk link whose detour through both flops is
    # shortest
    chains = {}
    with open(args.chains) as file:
        next(file)
        for line in file:
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            chains.setdefault(chain, []).append((int(position), clock, instance))
    for members in chains.values():
        members.sort()
    inserts = {}
    for label, pair in (("sync", sync), ("state", state)):
        first, last = layout.place(pair[0]), layout.place(pair[1])
        best = None
        for chain, members in chains.items():
            if members[0][1] != "rx_clk":
                continue
            for (_, _, before), (_, _, after) in zip(members, members[1:]):
                if before in inserts.values() or after in sync + state:
                    continue
                a, b = layout.place(before), layout.place(after)
                detour = (abs(a[0] - first[0]) + abs(a[1] - first[1]) + abs(b[0] - last[0]) + abs(b[1] - last[1])
                          - abs(a[0] - b[0]) - abs(a[1] - b[1]))
                link = layout.net_of(after, "SCD")
                rank = (bool(layout.held(link)), detour)
                if best is None or rank < best[0]:
                    best = (rank, chain, before, after)
        (_, detour), chain, before, after = best
        inserts[label] = before
        found["chain_" + label] = chain
        found["chain_before_" + label] = before
        found["chain_after_" + label] = after
        found["scan_link_" + label] = layout.net_of(after, "SCD")
        found["scan_en_" + label], notes["scan_en_" + label] = copy_of(layout.net_of(after, "SCE"), first)
        notes["chain_" + label] = "detour %.1f um" % (detour / 1000.0)
        chains[chain] = [(0, clock, instance) for _, clock, instance in chains[chain]]
        members = [instance for _, _, instance in chains[chain]]
        index = members.index(before) + 1
        members[index:index] = pair
        clock = chains[chain][0][1]
        chains[chain] = [(position, clock, instance) for position, instance in enumerate(members)]

    # Metal revision 2: bit 0 back to LO, bit 1 to HI
    for bit, pin in ((0, "HI"), (1, "LO")):
        tie = "u_csr_regs.u_revision_ties.g_bit[%d].u_tie" % bit
        found["revision_%d_net" % bit] = layout.net_of(tie, pin)

    missing = [term for term, name in found.items() if name is None]
    for row in spare_map:
        for name in [row["cell"]] + list(row["pins"].values()):
            term = map_term(name)
            if term and term not in found:
                missing.append(term)

    point = layout.place(state[0])
    with open(args.table, "w") as file:
        file.write("%-22s %-48s %10s  %s\n" % ("term", "net or cell", "um", "held layers / note"))
        for term, name in found.items():
            if name in nets:
                held = ",".join(layout.held(name)) or "-"
                file.write("%-22s %-48s %10.1f  %s %s\n" % (term, name, layout.distance(name, point) / 1000.0,
                                                           held, notes.get(term, "")))
            else:
                file.write("%-22s %-48s %10s  %s\n" % (term, name, "", notes.get(term, "")))
    with open(args.out, "w") as file:
        for term, name in found.items():
            file.write("set eco_net(%s) {%s}\n" % (term, name))
    with open(args.chains_out, "w") as file:
        file.write("chain\tposition\tclock\tinstance\n")
        for name in sorted(chains, key=int):
            for position, clock, instance in chains[name]:
                file.write("%s\t%d\t%s\t%s\n" % (name, position, clock, instance))
    if missing:
        sys.exit("find_nets: no net found for %s" % ", ".join(missing))


if __name__ == "__main__":
    main()
