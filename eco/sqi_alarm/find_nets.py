#!/usr/bin/env python3
# ============================================================================
# find_nets.py
# Nets of the SQI alarm change in the release 2.0 layout
# ============================================================================
"""Find the nets that the SQI alarm change joins in the routed release 2.0
layout, by function and by place, and write them as a Tcl dictionary for the
layout change together with a readable table."""

import argparse
import itertools
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from spare_map import read_spare_map  # noqa: E402

HELD_LAYERS = ("met4", "met5", "M3M4", "M4M5", "via3", "via4")
REPEATER_REACH = 150000


# ----------------------------------------------------------------------------
# Layout reading
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = re.match(r"\s+- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    components[unescape(name)] = (master, int(x), int(y))
            elif section == "nets":
                match = re.match(r"\s+- (\S+)(.*)", line)
                if match:
                    name = unescape(match.group(1))
                    current = {"pins": [], "layers": set(), "routed": False}
                    nets[name] = current
                    rest = match.group(2)
                else:
                    rest = line
                if current is None:
                    continue
                if "+ ROUTED" in rest or "NEW " in rest:
                    current["routed"] = True
                if not current["routed"]:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
                        current["pins"].append((unescape(inst), pin))
                for word in re.findall(r"\b(met\d|li1|M\dM\dPR|M\dM\d\w*|L1M1\w*|via\d?)\b", rest):
                    current["layers"].add(word)
                if rest.rstrip().endswith(";"):
                    current = None
    return components, nets


# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

def map_term(name):
    match = re.match(r"^<(\w+)>$", name)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def read_liberty(path, masters):
    cells = {}
    cell = None
    pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell \("?([\w]+)"?\)', line)
            if match:
                cell = match.group(1) if match.group(1) in masters else None
                if cell:
                    cells[cell] = {"inputs": [], "outputs": {}}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin \("?(\w+)"?\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction : "?(\w+)"?', line)
            if match and pin:
                if match.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
                elif match.group(1) == "output":
                    cells[cell]["outputs"].setdefault(pin, None)
                continue
            match = re.match(r'\s*function : "(.*)"', line)
            if match and pin and pin in cells[cell]["outputs"]:
                cells[cell]["outputs"][pin] = match.group(1)
    return cells


def evaluate(function, values, mask):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "values['%s']" % m.group(1), expression)
    return eval(expression, {"values": values}) & mask


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, components, nets, cells):
        self.components = components
        self.nets = nets
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        for name, net in nets.items():
            for inst, pin in net["pins"]:
                self.pin_net[(inst, pin)] = name
                master = components.get(inst, (None,))[0]
                if inst == "PIN":
                    if name in nets and pin == name:
                        pass
                    continue
                if master in cells and pin in cells[master]["outputs"]:
                    self.driver[name] = (inst, pin)

    def master(self, inst):
        return self.components[inst][0]

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def place(self, inst):
        return self.components[inst][1:]

    def is_buffer(self, inst):
        return re.search(r"__(buf|clkbuf)_\d+$", self.master(inst)) is not None

    def is_inverter(self, inst):
        return re.search(r"__(inv|clkinv)_\d+$", self.master(inst)) is not None

    # Source of a net above its buffers and inverters, with the polarity
    def source(self, net):
        polarity = 1
        while net in self.driver:
            inst = self.driver[net][0]
            if self.is_buffer(inst):
                net = self.net_of(inst, "A")
            elif self.is_inverter(inst):
                net = self.net_of(inst, "A")
                polarity ^= 1
            else:
                break
        return net, polarity

    # Every net that carries a signal through buffers and inverters, with its
    # polarity against the signal
    def copies(self, net):
        root, polarity = self.source(net)
        found = {root: polarity}
        queue = [root]
        for current in queue:
            for inst, pin in self.nets[current]["pins"]:
                if inst not in self.components or pin != "A":
                    continue
                if self.is_buffer(inst):
                    output, flip = self.net_of(inst, "X"), 0
                elif self.is_inverter(inst):
                    output, flip = self.net_of(inst, "Y"), 1
                else:
                    continue
                if output and output not in found:
                    found[output] = found[current] ^ flip
                    queue.append(output)
        return found

    def held(self, net):
        return sorted(layer for layer in self.nets[net]["layers"] if layer.startswith(HELD_LAYERS))

    def distance(self, net, point):
        best = math.inf
        for inst, pin in self.nets[net]["pins"]:
            if inst in self.components:
                x, y = self.place(inst)
                best = min(best, abs(x - point[0]) + abs(y - point[1]))
        return best

    # Of the nets that carry one signal, the nearest whose wire lies under the
    # held layers, so that the change leaves them as they are
    def nearest(self, candidates, point):
        ranked = sorted(candidates, key=lambda net: (bool(self.held(net)), self.distance(net, point)))
        return ranked[0]


def register(layout, name):
    matches = [inst for inst in layout.components if inst.startswith(name + "$")]
    if len(matches) != 1:
        sys.exit("find_nets: register %s matches %d cells" % (name, len(matches)))
    return matches[0]


# Nets that are functions of the given register outputs alone, with the
# function of each as a bit mask over every input pattern
def decode_nets(layout, inputs):
    width = 1 << len(inputs)
    mask = (1 << width) - 1
    values = {}
    for index, net in enumerate(inputs):
        pattern = 0
        for word in range(width):
            if (word >> index) & 1:
                pattern |= 1 << word
        values[net] = pattern
    frontier = list(inputs)
    while frontier:
        following = []
        for net in frontier:
            for inst, pin in layout.nets[net]["pins"]:
                if inst not in layout.components:
                    continue
                master = layout.master(inst)
                cell = layout.cells.get(master)
                if cell is None:
                    continue
                pins = {}
                for input_pin in cell["inputs"]:
                    input_net = layout.net_of(inst, input_pin)
                    if input_net not in values:
                        break
                    pins[input_pin] = values[input_net]
                else:
                    for output, function in cell["outputs"].items():
                        output_net = layout.net_of(inst, output)
                        if function and output_net and output_net not in values:
                            values[output_net] = evaluate(function, pins, mask)
                            following.append(output_net)
        frontier = following
    return values, mask


def truth(inputs, rule):
    pattern = 0
    for word in range(1 << len(inputs)):
        bits = {name: (word >> index) & 1 for index, name in enumerate(inputs)}
        if rule(bits):
            pattern |= 1 << word
    return pattern


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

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
    registers = [row["cell"] for row in spare_map if row["role"] == "register"]
    if len(registers) != 1:
        sys.exit("find_nets: the spare map names %d alarm registers" % len(registers))
    flop = registers[0]
    if flop not in components:
        sys.exit("find_nets: no spare %s in the layout" % flop)
    point = layout.place(flop)
    found = {}
    notes = {}

    # Address decode of the landed access
    access = layout.net_of(register(layout, "u_csr_regs.access"), "Q")
    write = layout.net_of(register(layout, "u_csr_regs.access_write"), "Q")
    address = [layout.net_of(register(layout, "u_csr_regs.access_addr[%d]" % bit), "Q") for bit in range(8)]
    inputs = [access, write] + address
    values, mask = decode_nets(layout, inputs)

    def is_status(bits):
        return all(bits[address[bit]] == ((0x03 >> bit) & 1) for bit in range(8))

    def is_address(bits, value, low, high):
        return all(bits[address[bit]] == ((value >> bit) & 1) for bit in range(low, high))

    targets = {
        "address_low": truth(inputs, lambda b: is_address(b, 0x3, 0, 4)),
        "address_high": truth(inputs, lambda b: is_address(b, 0x0, 4, 8)),
        "access_n": truth(inputs, lambda b: not b[access]),
    }
    for term, pattern in targets.items():
        candidates = [net for net, value in values.items() if value == pattern]
        if candidates:
            found[term] = layout.nearest(candidates, point)
            notes[term] = "%d nets carry it" % len(candidates)
    found["access_write"] = write

    # Block inputs of csr_regs, from the nets that carry each signal
    def copy_of(net, polarity=1):
        candidates = [name for name, sign in layout.copies(net).items() if sign == polarity]
        notes_text = "%d nets carry it" % len(candidates)
        return layout.nearest(candidates, point), notes_text

    status = register(layout, "u_csr_regs.status")
    found["reset"], notes["reset"] = copy_of(layout.net_of(status, "RESET_B"))
    found["dec_valid"], notes["dec_valid"] = copy_of("dec_valid")
    found["dec_valid_n"], notes["dec_valid_n"] = copy_of("dec_valid", 0) if any(
        sign == 0 for sign in layout.copies("dec_valid").values()) else (None, "no inverted copy")
    for bit in range(12, 16):
        term = "sqi_mse_%d" % bit
        found[term], notes[term] = copy_of("sqi_mse[%d]" % bit)

    # A block input whose net lies far from the cluster would load its flop
    # with the whole run, so the run gets a spare buffer of the grid cluster
    # nearest the flop, buf_4 first. The spare map must name that buffer.
    repeaters = {}
    for name, (master, x, y) in components.items():
        match = re.match(r"(spare_\d+_\d+)_(buf_[01])$", name)
        if match:
            repeaters.setdefault(match.group(1), []).append((match.group(2), (x, y)))
    for cluster in repeaters:
        repeaters[cluster].sort(reverse=True)
    mapped = {map_term(row["pins"].get("A", "")): row["cell"] for row in spare_map if row["role"] == "repeater"}
    wanted = {}
    for term in ["sqi_mse_%d" % bit for bit in range(12, 16)] + ["access_write"]:
        if layout.distance(found[term], point) <= REPEATER_REACH:
            continue
        driver = layout.place(layout.driver[found[term]][0])

        def reach(cluster):
            x, y = repeaters[cluster][0][1]
            return abs(x - driver[0]) + abs(y - driver[1])

        cluster = min((name for name in repeaters if repeaters[name]), key=reach)
        notes[term + "_repeater"] = "%.1f um from the flop" % (reach(cluster) / 1000.0)
        wanted[term] = "%s_%s" % (cluster, repeaters[cluster].pop(0)[0])
    if mapped != wanted:
        sys.exit("find_nets: the spare map's repeaters %s differ from those that the layout asks for %s"
                 % (sorted(mapped.items()), sorted(wanted.items())))
    for term, cell in wanted.items():
        found[term + "_repeater"] = cell

    # Read data of bit 1 ahead of its flop
    rdata = register(layout, "u_csr_regs.rx_rdata[1]")
    found["rdata_flop"] = rdata
    found["rdata_d"] = layout.net_of(rdata, "D")

    # Scan: the rx_clk link whose detour through the alarm flop is shortest
    chains = {}
    with open(args.chains) as file:
        next(file)
        for line in file:
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            chains.setdefault(chain, []).append((int(position), clock, instance))
    best = None
    for chain, members in chains.items():
        members.sort()
        if members[0][1] != "rx_clk":
            continue
        for (_, _, before), (_, _, after) in zip(members, members[1:]):
            a, b = layout.place(before), layout.place(after)
            detour = (abs(a[0] - point[0]) + abs(a[1] - point[1]) + abs(b[0] - point[0]) + abs(b[1] - point[1])
                      - abs(a[0] - b[0]) - abs(a[1] - b[1]))
            link = layout.net_of(after, "SCD")
            rank = (bool(layout.held(link)), detour)
            if best is None or rank < best[0]:
                best = (rank, chain, before, after)
    (_, detour), chain, before, after = best
    found["chain"] = chain
    found["chain_before"] = before
    found["chain_after"] = after
    found["scan_link"] = layout.net_of(after, "SCD")
    found["scan_en"], notes["scan_en"] = copy_of(layout.net_of(after, "SCE"))
    notes["chain"] = "detour %.1f um" % (detour / 1000.0)

    # Metal revision bit 0
    tie = "u_csr_regs.u_revision_ties.g_bit[0].u_tie"
    found["revision_tie"] = tie
    found["revision_net"] = layout.net_of(tie, "LO")
    found["revision_high"] = layout.net_of(tie, "HI")

    required = ["address_low", "address_high", "access_n", "reset", "dec_valid", "rdata_d", "scan_link",
                "scan_en", "revision_net"] + ["sqi_mse_%d" % bit for bit in range(12, 16)]
    missing = [term for term in required if term not in found or found[term] is None]
    for row in spare_map:
        for name in [row["cell"]] + list(row["pins"].values()):
            term = map_term(name)
            if term and term not in found:
                missing.append(term)
        if not map_term(row["cell"]) and row["cell"] not in components:
            sys.exit("find_nets: the spare map names %s, which is not in the layout" % row["cell"])

    with open(args.table, "w") as file:
        file.write("%-18s %-48s %10s  %s\n" % ("term", "net or cell", "um", "held layers / note"))
        for term, name in found.items():
            if name in nets:
                held = ",".join(layout.held(name)) or "-"
                file.write("%-18s %-48s %10.1f  %s %s\n" % (term, name, layout.distance(name, point) / 1000.0,
                                                           held, notes.get(term, "")))
            else:
                file.write("%-18s %-48s %10s  %s\n" % (term, name, "", notes.get(term, "")))
    with open(args.out, "w") as file:
        for term, name in found.items():
            file.write("set eco_net(%s) {%s}\n" % (term, name))
    with open(args.chains_out, "w") as file:
        file.write("chain\tposition\tclock\tinstance\n")
        for name in sorted(chains, key=int):
            members = [instance for _, _, instance in sorted(chains[name])]
            clock = chains[name][0][1]
            if name == chain:
                members.insert(members.index(before) + 1, flop)
            for position, instance in enumerate(members):
                file.write("%s\t%d\t%s\t%s\n" % (name, position, clock, instance))
    if missing:
        sys.exit("find_nets: no net found for %s" % ", ".join(missing))


if __name__ == "__main__":
    main()
