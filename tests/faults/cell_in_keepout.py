#!/usr/bin/env python3
"""Deliberate test bug: moves the logic cell nearest the PLL into its keep-out, in a copy of the hand-off DEF."""
import argparse
import os
import re
import sys

PLACED = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)(\S+)(\s*;.*)$")
FIXED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
SITE_UM = 0.054
ROW_UM = 0.27


def settings_lines(path):
    for line in open(path):
        # a level's settings source edec's and set their own values after it
        included = re.match(r"\s*source\s+(\S+)\s*$", line)
        if included:
            yield from settings_lines(included.group(1))
        else:
            yield line


def setting(path, name):
    value = None
    for line in settings_lines(path):
        match = re.match(r"\s*set\s+%s\s+(\S+)" % name, line)
        if match:
            value = float(match.group(1))
    if value is None:
        raise ValueError("%s sets no %s" % (path, name))
    return value


def lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise ValueError("%s has no size for %s" % (path, macro))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/backend/eco.def")
    parser.add_argument("--lef", default="views/edec_pll/edec_pll.lef")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pll", default="edec_pll")
    args = parser.parse_args()

    # PLL box and keep-out, in DEF units
    units = None
    pll = None
    cells = []
    in_components = False
    with open(args.def_path) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = FIXED.match(line)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if master == args.pll:
                    pll = (x, y)
                elif "+ PLACED" in line and not master.startswith(PHYSICAL):
                    cells.append((x, y, name))
    if units is None or pll is None or not cells:
        raise ValueError("no units, PLL or placed logic cell in %s" % args.def_path)
    width, height = lef_size(args.lef, args.pll)
    keepout = setting(args.settings, "pll_keepout")
    box = (pll[0], pll[1], pll[0] + round(width * units), pll[1] + round(height * units))

    # nearest logic cell to the PLL, by the corner of its origin
    def distance(cell):
        dx = max(box[0] - cell[0], cell[0] - box[2], 0)
        dy = max(box[1] - cell[1], cell[1] - box[3], 0)
        return (dx * dx + dy * dy, cell[2])
    victim = min(cells, key=distance)

    # halfway into the keep-out east of the PLL, on the site and row grid, on an N row
    site, rows = round(SITE_UM * units), round(2 * ROW_UM * units)
    target_x = (box[2] + round(keepout * units / 2)) // site * site
    target_y = (box[1] + (box[3] - box[1]) // 3) // rows * rows

    moved = 0
    temporary = args.def_path + ".fault"
    with open(args.def_path) as layout, open(temporary, "w") as out:
        for line in layout:
            if not moved:
                match = PLACED.match(line)
                if match and match.group(2) == victim[2]:
                    line = "%s%d %d%sN%s\n" % (match.group(1), target_x, target_y, match.group(6), match.group(8))
                    moved = 1
            out.write(line)
    if not moved:
        os.remove(temporary)
        raise ValueError("%s not found again" % victim[2])
    # a new file, so that a linked original stays as it was
    os.replace(temporary, args.def_path)
    print("moved %s from (%.3f, %.3f) to (%.3f, %.3f) um, %.3f um from the PLL" % (
        victim[2], victim[0] / units, victim[1] / units, target_x / units, target_y / units, (target_x - box[2]) / units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
