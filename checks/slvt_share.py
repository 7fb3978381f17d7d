#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF; fill, decap and taps are not counted."""
import argparse
import re
import sys
import tempfile
from pathlib import Path

from layout_files import clock_network, def_connections, macro_pins

# the specification's bar
LIMIT_PCT = 25.0
# Release 1.2 holds the share near release 1.0's 0.92%, with room for the clock network's own SLVT cells.
RELEASE_LIMIT_PCT = 2.0
CLOCK_PORTS = ("ref_clk", "scan_clk")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def clock_roots(components, pins):
    """The clock ports and every clock output of a macro (the PLL's clk_out)."""
    roots = [("PIN", port) for port in CLOCK_PORTS]
    for name, master in components.items():
        kind, terms = pins.get(master, ("CORE", {}))
        if kind.startswith("BLOCK"):
            roots += [(name, term) for term, (direction, use) in terms.items() if direction == "OUTPUT" and use == "CLOCK"]
    return roots


def count(def_path, lef_paths):
    components, nets = def_connections(def_path)
    pins = macro_pins(lef_paths)
    clock_cells = clock_network(components, nets, pins, clock_roots(components, pins))
    counts = {}
    slvt_clock = 0
    for name, master in components.items():
        flavour = KIT_CELL.search(master)
        if not flavour or PHYSICAL.match(master):
            continue
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        if flavour.group(1) == "SL" and name in clock_cells:
            slvt_clock += 1
    return counts, slvt_clock, len(clock_cells)


def judge(def_path, lef_paths, report):
    counts, slvt_clock, clock_cells = count(def_path, lef_paths)
    total = sum(counts.values())
    slvt = counts.get("SL", 0)
    slvt_data = slvt - slvt_clock
    lines = [f"standard cells: {total} ({', '.join(f'{key} {value}' for key, value in sorted(counts.items()))})",
             f"clock network: {clock_cells} cells, {slvt_clock} of them SLVT"]
    if not total:
        lines.append("no standard cells found")
        share = clock_share = data_share = 100.0
    else:
        share = 100.0 * slvt / total
        clock_share = 100.0 * slvt_clock / total
        data_share = 100.0 * slvt_data / total
    spec_pass = bool(total) and share <= LIMIT_PCT
    release_pass = bool(total) and share <= RELEASE_LIMIT_PCT
    lines.append(f"SLVT share: {share:.2f}% ({slvt} cells, limit {LIMIT_PCT:g}%): " + ("pass" if spec_pass else "FAIL"))
    lines.append(f"SLVT share: {share:.2f}% (limit {RELEASE_LIMIT_PCT:g}%), data cells {data_share:.2f}% ({slvt_data} cells), "
                 f"clock network {clock_share:.2f}% ({slvt_clock} cells): " + ("pass" if release_pass else "FAIL"))
    if total and not release_pass:
        if clock_share > RELEASE_LIMIT_PCT:
            lines.append(f"the clock network alone takes {clock_share:.2f}%, over the {RELEASE_LIMIT_PCT:g}% bar")
        else:
            allowed = int(RELEASE_LIMIT_PCT * total / 100.0) - slvt_clock
            lines.append(f"{slvt_data - allowed} SLVT data cells over the {RELEASE_LIMIT_PCT:g}% bar "
                         f"(at most {allowed} beside the clock network's {slvt_clock})")
    passed = spec_pass and release_pass
    lines.append("SLVT share: " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).write_text(text + "\n")
    return passed, {"total": total, "slvt": slvt, "clock": slvt_clock, "data": slvt_data}


SELF_TEST_LEF = """VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_{vt}
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2_ASAP7_75t_{vt}
"""
SELF_TEST_FLOP = """MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END DFFHQNx1_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_SL
  CLASS CORE SPACER ;
END FILLER_ASAP7_75t_SL
"""


def self_test_def(clock, data, other):
    """A DEF whose ref_clk passes `clock` SLVT buffers to a register, with `data` SLVT and `other` RVT buffers
    on the register's output and 50 SLVT fill cells."""
    cells = [f"- c{index} BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(clock)]
    cells += [f"- s{index} BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(data)]
    cells += [f"- r{index} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(other)]
    if clock or data or other:
        cells += ["- flop DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"]
    cells += [f"- f{index} FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(50)]
    nets = []
    source = "( PIN ref_clk )"
    for index in range(clock):
        nets.append(f"- clock{index} {source} ( c{index} A ) + USE CLOCK ;")
        source = f"( c{index} Y )"
    if clock or data or other:
        nets.append(f"- clock_leaf {source} ( flop CLK ) + USE CLOCK ;")
    source = "( flop QN )"
    for index in range(data):
        nets.append(f"- data{index} {source} ( s{index} A ) + USE SIGNAL ;")
        source = f"( s{index} Y )"
    return ("VERSION 5.8 ;\nDESIGN edec ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\n"
            f"COMPONENTS {len(cells)} ;\n" + "\n".join(cells) + "\nEND COMPONENTS\n"
            f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


def self_test():
    """At both bars passes, with SLVT fill left out and the clock buffers told from the data cells; one SLVT
    cell over 2% fails the release bar alone, 26 of 100 fail both, and a DEF without cells fails."""
    ok = True
    cases = (
        ("at both bars", 1, 1, 98, True, (1, 1)),
        ("over the release bar", 1, 2, 97, False, (1, 2)),
        ("over the specification's bar", 1, 25, 74, False, (1, 25)),
        ("empty", 0, 0, 0, False, (0, 0)),
    )
    with tempfile.TemporaryDirectory() as folder:
        lef = Path(folder) / "cells.lef"
        lef.write_text(SELF_TEST_LEF.format(vt="SL") + SELF_TEST_LEF.format(vt="R").replace("VERSION 5.8 ;\n", "")
                       + SELF_TEST_FLOP)
        for name, clock, data, other, expected, split in cases:
            path = Path(folder) / "layout.def"
            path.write_text(self_test_def(clock, data, other))
            print(f"-- self-test: {name}")
            try:
                passed, figures = judge(path, [lef], None)
            except ValueError as error:
                print(f"SLVT share: {error}: FAIL")
                passed, figures = False, {"clock": 0, "data": 0}
            ok &= passed == expected and (figures["clock"], figures["data"]) == split
    print("self-test: " + ("PASS" if ok else "FAIL"))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="+", help="LEF files of every cell and macro in the DEF")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.def_path or not args.lef:
        print("SLVT share: --def and --lef are needed: FAIL")
        return 1
    try:
        return 0 if judge(args.def_path, args.lef, args.report)[0] else 1
    except (OSError, ValueError, TypeError, KeyError) as error:
        print(f"SLVT share: {error}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
