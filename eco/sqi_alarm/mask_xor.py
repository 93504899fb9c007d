#!/usr/bin/env python3
# ============================================================================
# mask_xor.py
# Layer-by-layer difference of two GDS files
# ============================================================================
"""XOR of two layouts of one top cell, layer by layer. The top cell's own
shapes are compared as sets, and its instances by cell and placement, which
gives the places that may differ. The layers are then compared in full,
every cell level included, inside windows round those places."""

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
    return collections.Counter(signature(instance) for instance in top.each_inst())


def signature(instance):
    return (instance.cell.name, str(instance.cplx_trans), instance.is_regular_array(), instance.na, instance.nb)


# Shapes of the top cell and of the instances on one side only, as text
def candidates(layout, top, index, only):
    found = set()
    for shape in top.shapes(index).each():
        if not shape.is_text():
            found.add(str(shape.polygon))
    for instance in top.each_inst():
        if signature(instance) in only:
            child = db.Region(instance.cell.begin_shapes_rec(index))
            for trans in instance.cell_inst.each_cplx_trans():
                for polygon in child.transformed(trans).each():
                    found.add("only " + str(polygon))
    return found


def window_shapes(layout, top, index, windows):
    if index is None:
        return db.Region()
    shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, windows, True))
    return (shapes & windows).merged()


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
    margin = int(round(1.0 / layouts[0][0].dbu))
    for key in sorted(keys):
        indexes = [layout.find_layer(db.LayerInfo(*key)) for layout, _ in layouts]
        texts = []
        for side, (layout, top) in enumerate(layouts):
            texts.append(candidates(layout, top, indexes[side], only[side]) if indexes[side] is not None else set())
        changed = (texts[0] - texts[1]) | (texts[1] - texts[0])
        if not changed:
            continue
        windows = db.Region()
        for text in changed:
            polygon = db.Polygon.from_s(text.replace("only ", ""))
            windows.insert(polygon.bbox().enlarged(margin, margin))
        windows.merge()
        difference = (window_shapes(*layouts[0], indexes[0], windows)
                      ^ window_shapes(*layouts[1], indexes[1], windows))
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
