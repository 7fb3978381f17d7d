#!/usr/bin/env python3
"""Leakage of a layout at TT and SS by threshold and by clock network against data cells, from the tables of
checks/leakage.tcl, with the bar of release 1.0 at TT."""
import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

# Release 1.0 signed off with 1.72 mW of leakage at TT, and the threshold mix of release 1.1 raised it to
# 1.87 mW. Sign-off's figure counts every instance, the SRAMs included, so the bar is held against the same
# total.
LIMIT_MW = 1.72
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
GROUPS = ("R", "L", "SL", "SRAM", "macros")


def read_table(path):
    """{group: mW}, {clock network or data: mW} and the count of instances from one corner's table."""
    groups = dict.fromkeys(GROUPS, 0.0)
    split = {"clock network": 0.0, "data": 0.0}
    counts = dict.fromkeys(GROUPS, 0)
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "leakage_w", "clock_network"]:
        raise ValueError(f"{path}: not a leakage table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[3] not in ("0", "1"):
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        name, cell, leakage, clock = fields
        if leakage == "-":
            if PHYSICAL.match(cell):
                continue
            raise ValueError(f"{path} line {number}: {name} ({cell}) has no Liberty at this corner")
        milliwatts = float(leakage) * 1e3
        flavour = FLAVOUR.search(cell)
        group = flavour.group(1) if flavour else "macros"
        groups[group] += milliwatts
        counts[group] += 1
        if flavour:
            split["clock network" if clock == "1" else "data"] += milliwatts
    if not sum(counts.values()):
        raise ValueError(f"{path}: no instances")
    return groups, split, counts


def judge(typical, slow, signoff, report):
    lines = []
    totals = {}
    for corner, path in (("TT", typical), ("SS", slow)):
        groups, split, counts = read_table(path)
        cells = sum(groups[group] for group in ("R", "L", "SL", "SRAM"))
        totals[corner] = (sum(groups.values()), cells, groups["macros"])
        lines.append(f"{corner}: {totals[corner][0]:.4f} mW, standard cells {cells:.4f} mW, macros {groups['macros']:.4f} mW")
        lines.append(f"{corner} by threshold: " + ", ".join(
            f"{group} {groups[group]:.4f} mW ({counts[group]} cells)" for group in ("R", "L", "SL") if counts[group]))
        lines.append(f"{corner} standard cells: clock network {split['clock network']:.4f} mW, data {split['data']:.4f} mW")
    lines.append("SS takes the SRAMs' and the PLL's typical views, the only ones they have.")
    total, cells, macros = totals["TT"]
    if signoff:
        figures = json.loads(Path(signoff).read_text()).get("figures", {})
        if "leakage_power_mw" in figures:
            theirs = figures["leakage_power_mw"]
            lines.append(f"sign-off's leakage_power_mw in {signoff}: {theirs:.4f} mW, this layout {total:.4f} mW "
                         f"({total - theirs:+.4f} mW)")
        else:
            lines.append(f"sign-off's report {signoff} has no leakage_power_mw")
    passed = total <= LIMIT_MW
    lines.append(f"leakage at TT: {total:.4f} mW with the macros (limit {LIMIT_MW:g} mW), "
                 f"standard cells {cells:.4f} mW against {LIMIT_MW - macros:.4f} mW left by the macros: "
                 + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).write_text(text + "\n")
    return passed


HEAD = "instance\tcell\tleakage_w\tclock_network\n"


def self_test():
    """Tables under the bar pass; one over it fails, and so do a cell without Liberty and a cut line."""
    good = HEAD + "".join((
        "u_macro\tfakeram7_256x34\t1.6e-3\t0\n",
        "clkbuf_1\tBUFx16f_ASAP7_75t_SL\t5e-6\t1\n",
        "_1_\tNAND2xp5_ASAP7_75t_R\t1e-6\t0\n",
        "FILLER_1\tFILLER_ASAP7_75t_R\t-\t0\n",
    ))
    cases = (
        ("under the bar", good, True),
        ("over the bar", good + "_2_\tINVx1_ASAP7_75t_SL\t2e-4\t0\n", False),
        ("a cell without Liberty", good + "_3_\tINVx1_ASAP7_75t_R\t-\t0\n", False),
        ("a cut line", good + "_4_\tINVx1_ASAP7_75t_R\n", False),
    )
    ok = True
    with tempfile.TemporaryDirectory() as folder:
        for name, text, expected in cases:
            path = Path(folder) / "leakage.tsv"
            path.write_text(text)
            print(f"-- self-test: {name}")
            try:
                passed = judge(path, path, None, None)
            except ValueError as error:
                print(f"leakage: {error}: FAIL")
                passed = False
            ok &= passed == expected
    print("self-test: " + ("PASS" if ok else "FAIL"))
    return ok


def main():
    global LIMIT_MW
    parser = argparse.ArgumentParser()
    parser.add_argument("--typical", help="table of checks/leakage.tcl at TT")
    parser.add_argument("--slow", help="table of checks/leakage.tcl at SS")
    parser.add_argument("--signoff", help="report.json of a sign-off run, for its leakage_power_mw")
    parser.add_argument("--report")
    parser.add_argument("--limit-mw", type=float, default=LIMIT_MW, help="the level's bar at TT")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    LIMIT_MW = args.limit_mw
    if args.self_test:
        return 0 if self_test() else 1
    if not args.typical or not args.slow:
        print("leakage: --typical and --slow are needed: FAIL")
        return 1
    try:
        return 0 if judge(args.typical, args.slow, args.signoff, args.report) else 1
    except (OSError, ValueError, KeyError) as error:
        print(f"leakage: {error}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
