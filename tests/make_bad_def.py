#!/usr/bin/env python3
"""Write a copy of a placed DEF with one standard cell moved into the PLL keep-out, for the floorplan check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
spot = "( %d %d )" % (35 * units, 10 * units)
moved = re.subn(r"(- \S+ (?!edec_pll|fakeram)\S+_ASAP7_75t_\S+ \+ PLACED )\(\s*-?\d+\s+-?\d+\s*\)", r"\1" + spot, text, count=1)
if moved[1] != 1:
    sys.exit("make_bad_def: no placed standard cell found")
open(target, "w").write(moved[0])
