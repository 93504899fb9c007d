#!/usr/bin/env python3
# ============================================================================
# unit_picture.py
# Layout picture and cell count by RTL unit
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Units in west to east order, with their colours in the picture
UNITS = [
    ("rx_input",         "#7f7f7f"),
    ("tx_history",       "#bcbd22"),
    ("echo_window",      "#ff7f0e"),
    ("echo_subtract",    "#8c564b"),
    ("dfe_loop",         "#d62728"),
    ("viterbi_prepare",  "#e377c2"),
    ("viterbi_detector", "#1f77b4"),
    ("decision_release", "#17becf"),
    ("sqi_mse",          "#9467bd"),
    ("lms_adapt",        "#2ca02c"),
    ("csr_port",         "#393b79"),
    ("csr_regs",         "#637939"),
    ("reset_sync",       "#000000"),
]
SHARED = "shared"
SHARED_COLOUR = "#c8c8c8"
UNIT_NAMES = [name for name, _ in UNITS]
COLOUR = dict(UNITS)

# Instance names whose module differs from the instance name
MODULE_OF = {"release": "decision_release"}


def unit_of(instance):
    """Unit of a named instance from its hierarchy prefix, such as
    "viterbi_detector 2" for g_detector[2].u_viterbi_detector, or None."""
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    index = None
    level = parts[0]
    if level.startswith("g_"):
        index = re.search(r"\[(\d+)\]$", level)
        level = parts[1]
    if not level.startswith("u_"):
        return None
    module = level[2:]
    if module.endswith("reset_sync"):
        module = "reset_sync"
    module = MODULE_OF.get(module, module)
    if module not in COLOUR:
        sys.exit(f"unit_picture: {instance} belongs to no known unit")
    return f"{module} {index.group(1)}" if index else module


def unit_order(label):
    module = label.split()[0]
    position = UNIT_NAMES.index(module) if module in COLOUR else len(UNIT_NAMES)
    return (position, label)


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

PHYSICAL = re.compile(r"__(tap|fill|decap|diode)")
REGISTER = re.compile(r"__s?e?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)")
INVERTER = re.compile(r"__(inv|clkinv)_")
TIE = re.compile(r"__conb_")


def kind_of(master, macros):
    if master in macros:
        return "macro"
    if PHYSICAL.search(master):
        return "physical"
    if REGISTER.search(master):
        return "register"
    if CLOCK_GATE.search(master):
        return "clock_gate"
    if BUFFER.search(master):
        return "buffer"
    if INVERTER.search(master):
        return "inverter"
    if TIE.search(master):
        return "tie"
    return "logic"


# ----------------------------------------------------------------------------
# LEF, DEF and netlist readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
    return masters


def read_def(path):
    """Die, placed components, port directions and net connections."""
    design = {"dbu": 1000, "die": None, "cells": {}, "nets": [], "ports": {}}
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design["die"] = [int(word) for word in re.findall(r"-?\d+", line)][:4]
                elif line.split(" ", 1)[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                match = placement.search(text)
                location = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
                design["cells"][name] = (words[2], location)
            elif section == "PINS":
                design["ports"][name] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            else:
                head = text.split(" + ", 1)[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                design["nets"].append((name, [(inst.replace("\\", ""), pin) for inst, pin in pins]))
    return design


def read_netlist(path):
    """Cells, port directions and net connections of a flat Verilog netlist."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    body = re.search(r"module\s+\w+\s*\(.*?\);(.*?)endmodule", text, flags=re.S).group(1)

    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
        for port in re.sub(r"\[\d+:\d+\]", "", names).split(","):
            directions[port.strip()] = direction.upper()

    cells = {}
    connections = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", flags=re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for master, name, pins in instance.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = (master, None)
        for pin, net in connection.findall(pins):
            net = net.strip().lstrip("\\")
            if not re.match(r"\d+'", net):
                connections.setdefault(net, []).append((name, pin))

    ports = {}
    for net, pins in connections.items():
        base = re.sub(r"\[\d+\]$", "", net)
        if base in directions:
            ports[net] = directions[base]
            pins.append(("PIN", net))
    return {"dbu": 1000, "die": None, "cells": cells, "nets": list(connections.items()), "ports": ports}


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def attribute(design, masters):
    """Unit of every cell, named ones by prefix and the others by connection.

    A cell without a unit prefix is given to the unit whose cells it drives,
    through other such cells. Where it drives several units, the unit that
    also feeds it is taken, and otherwise it is counted as shared.
    """
    cells = design["cells"]
    unit = {name: unit_of(name) for name in cells}

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["ports"].get(pin, "INPUT") == "INPUT" else "INPUT"
        master = masters.get(cells[inst][0])
        if master is None:
            sys.exit(f"unit_picture: no LEF view of {cells[inst][0]}")
        return master["pins"].get(pin, "INPUT")

    fanout = {}
    fanin = {}
    for _, pins in design["nets"]:
        drivers = [(i, p) for i, p in pins if direction(i, p) == "OUTPUT"]
        loads = [(i, p) for i, p in pins if direction(i, p) != "OUTPUT"]
        for driver, _ in drivers:
            fanout.setdefault(driver, []).extend(i for i, _ in loads)
            for load, _ in loads:
                fanin.setdefault(load, []).append(driver)

    labels = sorted({label for label in unit.values() if label}, key=unit_order)
    unit_bit = {label: 1 << index for index, label in enumerate(labels)}
    port_bit = 1 << len(labels)

    def bit(name):
        if name == "PIN":
            return port_bit
        return unit_bit[unit[name]] if unit[name] else None

    sinks = _cone_masks(cells, fanout, bit)
    sources = _cone_masks(cells, fanin, bit)

    result = {}
    for name in cells:
        if unit[name]:
            result[name] = unit[name]
            continue
        sink = sinks[name] & ~port_bit
        source = sources[name] & ~port_bit
        if sink == 0:
            sink = source
        elif sink & (sink - 1):
            sink = sink & source if (sink & source) else sink
        if sink and not sink & (sink - 1):
            result[name] = labels[sink.bit_length() - 1]
        else:
            result[name] = SHARED
    return result


def _cone_masks(cells, edges, bit):
    """For every cell, the units met first along its edges, as a bit mask."""
    masks = {}
    for start in cells:
        if start in masks:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                mask = 0
                for other in edges.get(name, ()):
                    found = bit(other)
                    mask |= found if found is not None else masks.get(other, 0)
                masks[name] = mask
                continue
            if name in masks:
                continue
            masks[name] = 0
            stack.append((name, True))
            for other in edges.get(name, ()):
                if bit(other) is None and other not in masks:
                    stack.append((other, False))
    return masks


# ----------------------------------------------------------------------------
# Count table
# ----------------------------------------------------------------------------

COLUMNS = ["logic", "register", "clock_gate", "buffer", "inverter", "macro"]


def count_table(design, masters, units):
    macros = {name for name, view in masters.items() if view["class"].startswith("BLOCK")}
    rows = {}
    for name, (master, _) in design["cells"].items():
        kind = kind_of(master, macros)
        if kind == "physical":
            continue
        label = units[name]
        row = rows.setdefault(label, dict.fromkeys(COLUMNS + ["tie", "cells"], 0))
        row[kind] += 1
        if kind != "macro":
            row["cells"] += 1
    return rows


def write_table(rows, path):
    labels = sorted(rows, key=unit_order)
    header = ["unit", "cells", "logic_cells", "registers", "clock_gates",
              "buffers", "inverters", "other_logic", "macros"]
    total = dict.fromkeys(header[1:], 0)
    lines = []
    for label in labels:
        row = rows[label]
        figures = {
            "cells": row["cells"],
            "logic_cells": row["cells"] - row["buffer"] - row["tie"],
            "registers": row["register"],
            "clock_gates": row["clock_gate"],
            "buffers": row["buffer"],
            "inverters": row["inverter"],
            "other_logic": row["logic"],
            "macros": row["macro"],
        }
        for key in total:
            total[key] += figures[key]
        lines.append([label] + [figures[key] for key in header[1:]])
    lines.append(["total"] + [total[key] for key in header[1:]])
    with open(path, "w") as table:
        table.write("".join(f"{word:>12}" if i else f"{word:<20}" for i, word in enumerate(header)) + "\n")
        for line in lines:
            table.write("".join(f"{word:>12}" if i else f"{word:<20}" for i, word in enumerate(line)) + "\n")


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

TEXT_HEIGHT = 60.0
MACRO_TEXT_HEIGHT = 60.0
MARGIN = 20.0
BACKGROUND = "#ffffff"
MACRO_COLOUR = "#e6e6e6"
INK = "#000000"

# Cells of a change are drawn grown by a few um so that single gates show
CHANGED_COLOUR = "#ffd400"
CHANGED_GROWTH = 3.0

# Marked cells, such as the spares that a metal-only change uses, are drawn
# much larger, since a handful of gates would not show at the die's scale
MARKED_COLOUR = "#e0001b"
MARKED_GROWTH = 14.0


def macro_label(name):
    """Two-line label of an SRAM, such as ("detector 1", "high")."""
    match = re.search(r"g_detector\[(\d+)\]\.u_viterbi_detector\.u_sram_(\w+)\.", name)
    return (f"detector {match.group(1)}", match.group(2)) if match else (name, "")


def draw(design, masters, units, path, width, changed=frozenset(), changed_label="", marked=frozenset(),
         marked_label=""):
    import klayout.db as db
    import klayout.lay as lay

    scale = design["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    generator = db.TextGenerator.default_generator()

    def micron(value):
        return int(round(value * scale))

    def text(layer, string, x, y, height, centred=False):
        region = generator.text(string, layout.dbu, height)
        if centred:
            x -= region.bbox().width() / scale / 2
        top.shapes(layer).insert(region.moved(micron(x), micron(y)))

    # Layers
    colours = UNITS + [(SHARED, SHARED_COLOUR)]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(colours)}
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    ink_layer = layout.layer(102, 0)
    changed_layer = layout.layer(103, 0)
    marked_layer = layout.layer(104, 0)
    fill = {layers[name]: colour for name, colour in colours}
    fill.update({macro_layer: MACRO_COLOUR, outline_layer: INK, ink_layer: INK, changed_layer: CHANGED_COLOUR,
                 marked_layer: MARKED_COLOUR})

    # Cells and macros
    macros = {name for name, view in masters.items() if view["class"].startswith("BLOCK")}
    for name, (master, location) in design["cells"].items():
        if location is None:
            continue
        kind = kind_of(master, macros)
        if kind == "physical":
            continue
        x, y, orient = location
        w, h = (micron(size) for size in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + w, y + h)
        if kind == "macro":
            top.shapes(macro_layer).insert(box)
            top.shapes(outline_layer).insert(db.Region(box) - db.Region(box.enlarged(-micron(3), -micron(3))))
            for line, string in enumerate(macro_label(name)):
                text(ink_layer, string, box.center().x / scale,
                     box.center().y / scale + (0.3 - 1.4 * line) * MACRO_TEXT_HEIGHT, MACRO_TEXT_HEIGHT, True)
        else:
            top.shapes(layers[units[name].split()[0]]).insert(box)
            if name.replace("\\", "") in changed:
                top.shapes(changed_layer).insert(box.enlarged(micron(CHANGED_GROWTH), micron(CHANGED_GROWTH)))
            if name.replace("\\", "") in marked:
                top.shapes(marked_layer).insert(box.enlarged(micron(MARKED_GROWTH), micron(MARKED_GROWTH)))

    # Die outline
    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)
    top.shapes(outline_layer).insert(db.Region(die) - db.Region(die.enlarged(-micron(3), -micron(3))))

    # Legend below the die
    present = {label.split()[0] for label in units.values()}
    entries = [(name, layers[name]) for name, _ in colours if name in present]
    entries.append(("SRAM macro", macro_layer))
    if changed:
        entries.append((changed_label, changed_layer))
    if marked:
        entries.append((marked_label, marked_layer))

    # Columns as wide as the longest label, as many as the die width holds
    label_width = max(generator.text(label, layout.dbu, TEXT_HEIGHT).bbox().width() for label, _ in entries) / scale
    column_width = TEXT_HEIGHT * 1.4 + label_width + TEXT_HEIGHT * 1.5
    columns = max(1, min(len(entries), int((x1 - x0) / scale // column_width)))
    legend_rows = -(-len(entries) // columns)
    row_pitch = TEXT_HEIGHT * 1.6
    for index, (label, layer) in enumerate(entries):
        column, row = divmod(index, legend_rows)
        x = x0 / scale + column * column_width
        y = y0 / scale - MARGIN - (row + 1) * row_pitch
        swatch = db.Box(micron(x), micron(y), micron(x + TEXT_HEIGHT), micron(y + TEXT_HEIGHT * 0.8))
        top.shapes(layer).insert(swatch)
        text(ink_layer, label, x + TEXT_HEIGHT * 1.4, y, TEXT_HEIGHT)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for properties in view.each_layer():
        colour = int(fill[properties.layer_index()][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
    bottom = y0 / scale - MARGIN - legend_rows * row_pitch - MARGIN
    world = db.DBox(x0 / scale - MARGIN, bottom, x1 / scale + MARGIN, y1 / scale + MARGIN)
    height = int(round(width * world.height() / world.width()))
    view.save_image_with_options(path, width, height, 0, 2, 0, world, False)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    parser.add_argument("--table")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--changed", help="names of cells drawn on top, such as those a change added")
    parser.add_argument("--changed-label", default="Changed cells", help="legend entry of those cells")
    parser.add_argument("--marked", help="names of cells drawn on top and enlarged, such as used spares")
    parser.add_argument("--marked-label", default="Marked cells", help="legend entry of those cells")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file) if args.def_file else read_netlist(args.netlist)
    if not design["cells"]:
        sys.exit(f"unit_picture: no cells in {args.def_file or args.netlist}")
    units = attribute(design, masters)

    if args.table:
        write_table(count_table(design, masters, units), args.table)
    if args.out:
        if design["die"] is None:
            sys.exit("unit_picture: a picture needs a DEF")
        lists = []
        for names in (args.changed, args.marked):
            found = frozenset()
            if names:
                with open(names) as file:
                    found = frozenset(line.strip().replace("\\", "") for line in file if line.strip())
            lists.append(found)
        draw(design, masters, units, args.out, args.width, lists[0], args.changed_label, lists[1],
             args.marked_label)


if __name__ == "__main__":
    main()
