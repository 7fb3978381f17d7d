#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws covered, each draw alone and together.

Reads the window GDS files that each sign-off run leaves in OUT/drc/, takes the centre of each
window's M3 shapes (layer 25/0, which is clipped to the window) and maps it to the die's grid of
windows. Run with the klayout Python module: checks/drc_windows.py --die W H --grid N OUT1 OUT2 ...
"""
import argparse
import glob
import sys

import klayout.db as db


def windows(folder, width, height, grid):
    found = set()
    files = sorted(glob.glob(folder + "/drc/window*.gds"))
    if not files:
        raise SystemExit("no window GDS in %s/drc" % folder)
    for name in files:
        layout = db.Layout()
        layout.read(name)
        box = layout.top_cell().dbbox_per_layer(layout.find_layer(25, 0))
        if box.empty():
            raise SystemExit("%s: no M3 shape, the window cannot be placed" % name)
        x, y = (box.left + box.right) / 2, (box.bottom + box.top) / 2
        found.add((int(x / (width / grid)), int(y / (height / grid))))
    return found, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--grid", type=int, required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        cells, files = windows(run, args.die[0], args.die[1], args.grid)
        if len(cells) != files:
            raise SystemExit("%s: %d files map to %d windows" % (run, files, len(cells)))
        print("%s: %d windows" % (run, len(cells)))
        union |= cells
    print("together: %d of %d windows" % (len(union), args.grid * args.grid))
    rows = [sum(1 for cell in union if cell[1] == row) for row in range(args.grid)]
    print("by row, south to north: %s" % " ".join(str(count) for count in rows))


if __name__ == "__main__":
    sys.exit(main())
