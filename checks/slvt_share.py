#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF; fill, decap and taps are not counted."""
import argparse
import re
import sys
import tempfile
from pathlib import Path

from layout_files import Def

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def judge(def_path, report):
    layout = Def(def_path)
    counts = {}
    for name, master, *_ in layout.components:
        flavour = KIT_CELL.search(master)
        if not flavour or PHYSICAL.match(master):
            continue
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    total = sum(counts.values())
    lines = [f"standard cells: {total} ({', '.join(f'{key} {value}' for key, value in sorted(counts.items()))})"]
    if not total:
        lines.append("no standard cells found")
        share = 100.0
    else:
        share = 100.0 * counts.get("SL", 0) / total
    passed = bool(total) and share <= LIMIT_PCT
    lines.append(f"SLVT share: {share:.2f}% (limit {LIMIT_PCT:g}%)")
    lines.append("SLVT share: " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).write_text(text + "\n")
    return passed


def self_test_def(slvt, other):
    cells = [f"- s{index} BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(slvt)]
    cells += [f"- r{index} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(other)]
    cells += [f"- f{index} FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(50)]
    return ("VERSION 5.8 ;\nDESIGN edec ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\n"
            f"COMPONENTS {len(cells)} ;\n" + "\n".join(cells) + "\nEND COMPONENTS\nEND DESIGN\n")


def self_test():
    """25 SLVT cells of 100 pass, with SLVT fill left out; 26 fail, and a DEF without cells fails."""
    ok = True
    with tempfile.TemporaryDirectory() as folder:
        for name, slvt, other, expected in (("at the limit", 25, 75, True), ("over", 26, 74, False), ("empty", 0, 0, False)):
            path = Path(folder) / "layout.def"
            path.write_text(self_test_def(slvt, other))
            print(f"-- self-test: {name}")
            ok &= judge(path, None) == expected
    print("self-test: " + ("PASS" if ok else "FAIL"))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    try:
        return 0 if judge(args.def_path, args.report) else 1
    except (OSError, ValueError, TypeError) as error:
        print(f"SLVT share: {error}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
