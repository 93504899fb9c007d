# ============================================================================
# cones.py
# Fan-in cones of the new registers and read terms
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--released", required=True, help="synthesized netlist of release 1.0")
parser.add_argument("--term", required=True, help="kept net of the read term, without the bit index")
parser.add_argument("--out", required=True)
args = parser.parse_args()

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM", "GCLK"}
STATE_CELL = re.compile(r"__(s?df|s?dl|edf|sdlclkp|dlclkp)")

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(sky130_\w+|\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as file:
        for line in file:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = net_name(match.group(2))
                    cells[current] = {"master": match.group(1), "pins": {}}
                continue
            if line.strip() == ");":
                current = None
                continue
            match = PIN.match(line)
            if match is None:
                sys.exit(f"cones: unread line in {current}: {line.rstrip()}")
            cells[current]["pins"][match.group(1)] = net_name(match.group(2))
    return cells


patched = read_netlist(args.patched)
released = read_netlist(args.released)

drivers = {}
for name, cell in patched.items():
    for pin, net in cell["pins"].items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)


def is_state(cell):
    return bool(STATE_CELL.search(cell["master"])) or cell["master"].startswith("sky130_sram")


# ----------------------------------------------------------------------------
# New registers and read terms
# ----------------------------------------------------------------------------

new_registers = sorted(name for name, cell in patched.items() if is_state(cell) and name not in released)
gone = sorted(name for name, cell in released.items() if is_state(cell) and name not in patched)
if gone:
    sys.exit(f"cones: registers of release 1.0 missing from the patched netlist: {gone[:8]}")

terms = {}
for net in drivers:
    match = re.fullmatch(re.escape(args.term) + r"\[(\d+)\]", net)
    if match:
        terms[int(match.group(1))] = net
if not terms:
    sys.exit(f"cones: no net {args.term}[i] in the patched netlist")

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

copied = {}
leaves = {}


def trace(net):
    if net in ("1'b0", "1'b1") or net in leaves:
        return
    if net not in drivers:
        leaves[net] = {"port": net}
        return
    name, pin = drivers[net]
    cell = patched[name]
    if is_state(cell):
        if name not in new_registers:
            leaves[net] = {"instance": name, "pin": pin}
        return
    if name in copied:
        return
    copied[name] = cell
    for input_pin, input_net in cell["pins"].items():
        if input_pin not in OUTPUT_PINS:
            trace(input_net)


new_registers_cells = {name: patched[name] for name in new_registers}
for name in new_registers:
    for pin, net in patched[name]["pins"].items():
        if pin not in OUTPUT_PINS and pin != "CLK":
            trace(net)
for net in terms.values():
    trace(net)

# ----------------------------------------------------------------------------
# Edit list for the layout tool
# ----------------------------------------------------------------------------

# Each line is a Tcl list. Nets of the cone keep their synthesized names,
# which the edit script prefixes, and leaves name the start netlist's pins.
def tcl_word(text):
    return "{" + text + "}"


with open(args.out, "w") as file:
    for name, cell in sorted(new_registers_cells.items()):
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()))
        file.write(f"register {tcl_word(name)} {cell['master']} {{{pins}}}\n")
    for name, cell in sorted(copied.items()):
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()))
        file.write(f"cell {tcl_word(name)} {cell['master']} {{{pins}}}\n")
    for net, leaf in sorted(leaves.items()):
        if "port" in leaf:
            file.write(f"port {tcl_word(net)} {tcl_word(leaf['port'])}\n")
        else:
            file.write(f"leaf {tcl_word(net)} {tcl_word(leaf['instance'])} {leaf['pin']}\n")
    for bit, net in sorted(terms.items()):
        file.write(f"term {bit} {tcl_word(net)}\n")

print(f"new registers {len(new_registers)}, cone cells {len(copied)}, leaves {len(leaves)}, read terms {len(terms)}")
for net, leaf in sorted(leaves.items()):
    print(f"  leaf {net:40s} {leaf.get('instance', leaf.get('port'))}/{leaf.get('pin', '')}")
