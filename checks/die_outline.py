#!/usr/bin/env python3
"""Shapes of a GDS that reach past the die outline of its DEF."""
import argparse
import collections
import re
import sys

import klayout.db as kdb

DIEAREA = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
EXAMPLES = 20


def die_of(def_path):
    head = ""
    with open(def_path) as layout:
        for line in layout:
            head += line
            if line.startswith("COMPONENTS"):
                break
    units, box = UNITS.search(head), DIEAREA.search(head)
    if not units or not box:
        raise ValueError("%s has no UNITS or DIEAREA line" % def_path)
    scale = int(units.group(1))
    return tuple(int(value) / scale for value in box.groups())


def shapes_outside(layout, die_um):
    """(layer, cell, kind, box in um) of every shape whose box leaves the die, searched in a frame around it."""
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        raise ValueError("the GDS has %d top cells" % len(top_cells))
    top = top_cells[0]
    die = kdb.DBox(*die_um).to_itype(layout.dbu)
    reach = max(top.bbox().width(), top.bbox().height(), die.width(), die.height()) + 1
    frame = [kdb.Box(die.left - reach, die.top, die.right + reach, die.top + reach),
             kdb.Box(die.left - reach, die.bottom - reach, die.right + reach, die.bottom),
             kdb.Box(die.left - reach, die.bottom - reach, die.left, die.top + reach),
             kdb.Box(die.right, die.bottom - reach, die.right + reach, die.top + reach)]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for band in frame:
            shapes = top.begin_shapes_rec_touching(index, band)
            while not shapes.at_end():
                shape = shapes.shape()
                box = shape.bbox().transformed(shapes.trans())
                if box.left < die.left or box.bottom < die.bottom or box.right > die.right or box.top > die.top:
                    key = (info.layer, info.datatype, shapes.cell().name, str(box))
                    kind = "text" if shape.is_text() else "shape"
                    found[key] = ("%d/%d" % (info.layer, info.datatype), shapes.cell().name, kind,
                                  box.to_dtype(layout.dbu))
                shapes.next()
    return list(found.values())


def report(gds_name, die_um, outside):
    lines = ["die (%.3f, %.3f) (%.3f, %.3f) um, %s" % (*die_um, gds_name)]
    if not outside:
        lines.append("PASS outline: 0 shapes past the die")
        return lines, True
    counts = collections.Counter((layer, cell, kind) for layer, cell, kind, _ in outside)
    lines.append("FAIL outline: %d shapes past the die" % len(outside))
    lines.append("%-8s %-40s %-6s %s" % ("layer", "cell", "kind", "count"))
    for (layer, cell, kind), count in sorted(counts.items()):
        lines.append("%-8s %-40s %-6s %d" % (layer, cell, kind, count))
    lines.append("first %d, in um:" % min(EXAMPLES, len(outside)))
    for layer, cell, kind, box in sorted(outside, key=lambda item: (item[0], item[1], item[3].left))[:EXAMPLES]:
        lines.append("  %-8s %-40s (%.4f, %.4f) (%.4f, %.4f)" % (layer, cell, box.left, box.bottom, box.right, box.top))
    return lines, False


def self_test():
    """A small layout with one cell placed across the north edge must fail, and the same placed inside pass."""
    results = []
    for name, offset_nm, expect in (("inside", 0, True), ("across the north edge", 9, False)):
        layout = kdb.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("top")
        cell = layout.create_cell("rail")
        metal = layout.layer(19, 0)
        cell.shapes(metal).insert(kdb.DBox(0.0, -0.009, 1.0, 0.009))
        top.shapes(metal).insert(kdb.DBox(0.0, 0.0, 10.0, 0.018))
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(2.0, 9.991 + offset_nm / 1000.0)))
        lines, passed = report("self-test layout %s" % name, (0.0, 0.0, 10.0, 10.0),
                               shapes_outside(layout, (0.0, 0.0, 10.0, 10.0)))
        print("\n".join(lines))
        results.append(passed == expect)
    if all(results):
        print("PASS outline self-test: the shape past the die was found, the one inside passed")
        return 0
    print("FAIL outline self-test")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.gds or not args.def_path:
        parser.error("--gds and --def are needed")
    die_um = die_of(args.def_path)
    layout = kdb.Layout()
    layout.read(args.gds)
    lines, passed = report(args.gds, die_um, shapes_outside(layout, die_um))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
