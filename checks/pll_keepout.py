#!/usr/bin/env python3
"""PLL keep-out: no standard cell within 10 um of the PLL, and no signal wire over it."""
import argparse
import sys
import tempfile
from pathlib import Path

from layout_files import Def, macro_sizes

KEEPOUT_UM = 10.0
# Wires that end on the PLL's own pins reach 0.288 um into its outline, so the test for a wire over the PLL
# leaves out a rim of 0.5 um.
PIN_RIM_UM = 0.5


def gap(a, b):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def judge(def_path, lef_paths, pll_master, report, cells_only=False):
    layout = Def(def_path)
    sizes = macro_sizes(lef_paths)
    units = layout.units
    plls = [component for component in layout.components if component[1] == pll_master]
    if len(plls) != 1 or plls[0][3] is None:
        raise ValueError(f"expected one placed {pll_master}, found {len(plls)}")
    pll = layout.box_of(plls[0], sizes)
    lines = [f"PLL {plls[0][0]} at ({pll[0] / units:.3f}, {pll[1] / units:.3f}) to ({pll[2] / units:.3f}, {pll[3] / units:.3f}) um"]

    near = []
    for component in layout.components:
        name, master = component[0], component[1]
        if master == pll_master or master not in sizes:
            if master not in sizes:
                raise ValueError(f"no LEF size for {master} ({name})")
            continue
        if component[3] is None:
            raise ValueError(f"{name} is not placed")
        if sizes[master][2] != "CORE":
            continue
        distance = gap(layout.box_of(component, sizes), pll) / units
        if distance < KEEPOUT_UM - 1e-6:
            near.append((distance, name, master))
    near.sort()
    lines.append(f"standard cells within {KEEPOUT_UM:g} um: {len(near)}")
    lines += [f"  {name} ({master}) {distance:.3f} um" for distance, name, master in near[:20]]

    rim = round(PIN_RIM_UM * units)
    inner = (pll[0] + rim, pll[1] + rim, pll[2] - rim, pll[3] - rim)
    over = []
    for net, layer, x1, y1, x2, y2 in layout.wires:
        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        if box[0] < inner[2] and box[2] > inner[0] and box[1] < inner[3] and box[3] > inner[1]:
            over.append((net, layer, box))
    lines.append(f"signal wires over the PLL: {len(over)} (of {len(layout.wires)} segments in {layout.nets} nets)")
    lines += [f"  {net} {layer} ({box[0] / units:.3f}, {box[1] / units:.3f}) to ({box[2] / units:.3f}, {box[3] / units:.3f})"
              for net, layer, box in over[:20]]
    if cells_only:
        lines.append("wires not judged: a placed layout, read for its cells alone")
    elif not layout.wires:
        lines.append("the DEF has no routed signal wires")
    passed = not near and not over and (cells_only or bool(layout.wires))
    lines.append("PLL keep-out: " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).write_text(text + "\n")
    return passed


SELF_TEST_LEF = """MACRO edec_pll
  CLASS BLOCK ;
  SIZE 30.000 BY 30.000 ;
END edec_pll
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.270 ;
END BUFx2_ASAP7_75t_R
"""


def self_test_def(cell_x, cell_y, wire_y):
    return f"""VERSION 5.8 ;
DESIGN edec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 2 ;
- u_pll edec_pll + FIXED ( 0 0 ) N ;
- u_buf BUFx2_ASAP7_75t_R + PLACED ( {cell_x} {cell_y} ) N ;
END COMPONENTS
NETS 1 ;
- n1 ( u_buf A ) + ROUTED M4 ( 50000 {wire_y} ) ( 5000 * ) ;
END NETS
END DESIGN
"""


def self_test():
    """A cell 15 um east and a wire above the PLL pass; a cell 5 um east or a wire across it fails."""
    cases = {"clear": (45000, 15000, 45000, True), "cell in keep-out": (35000, 15000, 45000, False),
             "wire over PLL": (45000, 15000, 15000, False)}
    ok = True
    with tempfile.TemporaryDirectory() as folder:
        lef = Path(folder) / "cells.lef"
        lef.write_text(SELF_TEST_LEF)
        for name, (cell_x, cell_y, wire_y, expected) in cases.items():
            layout = Path(folder) / "layout.def"
            layout.write_text(self_test_def(cell_x, cell_y, wire_y))
            print(f"-- self-test: {name}")
            ok &= judge(layout, [lef], "edec_pll", None) == expected
    print("self-test: " + ("PASS" if ok else "FAIL"))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--pll", default="edec_pll")
    parser.add_argument("--report")
    parser.add_argument("--cells-only", action="store_true", help="judge a placed DEF, before routing")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    try:
        return 0 if judge(args.def_path, args.lef, args.pll, args.report, args.cells_only) else 1
    except (OSError, ValueError, TypeError) as error:
        print(f"PLL keep-out: {error}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
