#!/usr/bin/env python3
# ============================================================================
# mask_xor.py
# Layer-by-layer difference of two GDS files
# ============================================================================
"""XOR of two layouts of one top cell, layer by layer. The cells below the top
come from the same libraries, so the top cell's own shapes are compared
directly and its instances by cell and placement; every instance found on one
side only adds its shapes to the comparison of its layers."""

import argparse
import collections
import sys

import klayout.db as db

# sky130 drawing layers (layer, datatype) and their masks
MASKS = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (81, 4): "areaid",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def instances(layout, top):
    found = collections.Counter()
    for instance in top.each_inst():
        found[(instance.cell.name, str(instance.cplx_trans), instance.is_regular_array(),
               instance.na, instance.nb)] += 1
    return found


def region(layout, cell, index, trans=None, recursive=False):
    shapes = db.Region(cell.begin_shapes_rec(index)) if recursive else db.Region(cell.shapes(index))
    return shapes.transformed(trans) if trans is not None else shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layouts = [load(args.before), load(args.after)]
    if layouts[0][1].name != layouts[1][1].name:
        sys.exit("mask_xor: top cells differ: %s, %s" % (layouts[0][1].name, layouts[1][1].name))
    if layouts[0][0].dbu != layouts[1][0].dbu:
        sys.exit("mask_xor: database units differ")

    # Instances on one side only
    counts = [instances(layout, top) for layout, top in layouts]
    only = [counts[0] - counts[1], counts[1] - counts[0]]

    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    for key in sorted(keys):
        sides = []
        for side, (layout, top) in enumerate(layouts):
            index = layout.find_layer(db.LayerInfo(*key))
            shapes = db.Region()
            if index is not None:
                shapes += region(layout, top, index)
                for instance in top.each_inst():
                    signature = (instance.cell.name, str(instance.cplx_trans), instance.is_regular_array(),
                                 instance.na, instance.nb)
                    if signature in only[side]:
                        child = region(layout, instance.cell, index, recursive=True)
                        for trans in instance.cell_inst.each_cplx_trans():
                            shapes += child.transformed(trans)
            sides.append(shapes.merged())
        difference = sides[0] ^ sides[1]
        if difference.is_empty():
            continue
        area = difference.area() * layouts[0][0].dbu ** 2
        rows.append((MASKS.get(key, "%d/%d" % key), key, difference.count(), area))

    with open(args.out, "w") as file:
        file.write("%-8s %-8s %8s %12s\n" % ("layer", "gds", "shapes", "xor um2"))
        for name, key, count, area in rows:
            file.write("%-8s %-8s %8d %12.3f\n" % (name, "%d/%d" % key, count, area))
        file.write("instances only before: %d, only after: %d\n"
                   % (sum(only[0].values()), sum(only[1].values())))
        file.write("layers that differ: %s\n" % (" ".join(row[0] for row in rows) or "none"))
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
