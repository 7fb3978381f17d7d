#!/usr/bin/env python3
"""Feed points of the bumps for the static IR analysis, from the bump map in flow/settings.tcl.

Each digital bump lands on a 16 um pad of five M9 fingers (flow/grid.tcl); its feed points are the pad's
fingers at the bump's row and 7 um to either side of it, on the bars that join them. Fingers that the PLL
region or the die's edge cut off carry none. VDDPLL's two bumps are one point each, on its M9 pins.

    flow/bump_sources.py                 print the [power] sources lines of signoff/edec.toml
    flow/bump_sources.py --check DEF     fail unless every feed point lies on M9 of its own net in DEF

The sources lines in signoff/edec.toml are written by this script.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


SETTINGS = ROOT / "flow/settings.tcl"


def settings(path=None):
    values = {}
    for line in open(path or SETTINGS):
        included = re.match(r"\s*source\s+(\S+)\s*$", line)
        if included:
            values.update(settings(ROOT / included.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def pll_size():
    text = open(ROOT / "views/edec_pll/edec_pll.lef").read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        sys.exit("bump_sources: no SIZE in the PLL's LEF")
    return float(match.group(1)), float(match.group(2))


def numbers(text):
    return [float(word) for word in text.replace("{", " ").replace("}", " ").split()]


def sources(die_width, die_height):
    s = settings()
    pitch, row = float(s["bump_pitch"]), float(s["bump_y"])
    half_pad, width = float(s["bump_pad"]) / 2, float(s["pad_finger_width"])
    fingers = numbers(s["pad_fingers"])
    width_pll, height_pll = pll_size()
    edge_x = float(s["pll_x"]) + width_pll + float(s["pll_keepout"]) + 0.5
    edge_y = float(s["pll_y"]) + height_pll + float(s["pll_keepout"]) + 0.5
    points = {}
    for net, column in (("VDD", float(s["bump_vdd_x"])), ("VSS", float(s["bump_vss_x"]))):
        points[net] = []
        x = column
        while x < die_width:
            y = row
            while y < die_height:
                for offset in fingers:
                    left, right = x + offset - width / 2, x + offset + width / 2
                    if left < 0 or right > die_width:
                        continue
                    if left < edge_x and y - half_pad < edge_y:
                        continue
                    for dy in (-(half_pad - 1.0), 0.0, half_pad - 1.0):
                        points[net].append((round(x + offset, 3), round(y + dy, 3)))
                y += pitch
            x += pitch
    points["VDDPLL"] = [tuple(pair) for pair in zip(*[iter(numbers(s["vddpll_bumps"]))] * 2)]
    return points


def die_of(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    return text, units, (box[2] - box[0]) / units, (box[3] - box[1]) / units


def m9_shapes(text, units):
    """M9 rectangles of each special net, from the SPECIALNETS section (RECT and two-point wires)."""
    shapes = {}
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for block in section.split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        net = name.group(1)
        for match in re.finditer(r"M9\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+\d+)?\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+\d+)?\s*\)", block):
            width, x1, y1, x2, y2 = match.groups()
            width, x1, y1 = int(width), int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width / 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            shapes.setdefault(net, []).append(tuple(v / units for v in box))
        for match in re.finditer(r"RECT\s+M9\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
            shapes.setdefault(net, []).append(tuple(int(v) / units for v in match.groups()))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", metavar="DEF")
    parser.add_argument("--die", nargs=2, type=float, default=(224.964, 245.16), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    global SETTINGS
    SETTINGS = ROOT / args.settings
    if args.check:
        text, units, die_width, die_height = die_of(args.check)
        points = sources(die_width, die_height)
        shapes = m9_shapes(text, units)
        missing = []
        for net, net_points in points.items():
            for x, y in net_points:
                # the feed point's square of 1.6 um must lie on one M9 shape of its net
                if not any(x1 <= x - 0.8 and x + 0.8 <= x2 and y1 <= y - 0.8 and y + 0.8 <= y2
                           for x1, y1, x2, y2 in shapes.get(net, [])):
                    missing.append((net, x, y))
        total = sum(len(p) for p in points.values())
        for net, x, y in missing[:10]:
            print(f"bump_sources: {net} feed point ({x}, {y}) um is not on M9 of {net}")
        print(f"bump_sources: {total - len(missing)} of {total} feed points on M9 of their nets in {args.check}")
        sys.exit(1 if missing or total == 0 else 0)
    points = sources(*args.die)
    print(f"# written by flow/bump_sources.py from the bump map in {args.settings}")
    for net in ("VDD", "VSS", "VDDPLL"):
        print(f"sources.{net} = [")
        row = []
        for x, y in points[net]:
            row.append(f'["M9", {x}, {y}]')
            if len(row) == 5:
                print("    " + ", ".join(row) + ",")
                row = []
        if row:
            print("    " + ", ".join(row) + ",")
        print("]")


if __name__ == "__main__":
    main()
