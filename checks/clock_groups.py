#!/usr/bin/env python3
"""Mean and latest clock arrival by unit, from the arrival tables of checks/clock_arrivals.tcl."""
import argparse
import csv
import re
import sys

GROUPS = [
    ("lane 0", r"g_lane\[0\]\."),
    ("lane 1", r"g_lane\[1\]\."),
    ("lane 2", r"g_lane\[2\]\."),
    ("lane 3", r"g_lane\[3\]\."),
    ("merge unit", r"u_merge\."),
    ("setup unit", r"u_setup\."),
    ("ingest unit", r"u_ingest\."),
    ("register file (core)", r"u_regs\."),
    ("clocking unit", r"u_clocking\."),
]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.match(pattern, pin):
            return name
    return None


def summarize(path, ports=None):
    arrivals = {}
    rows = 0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            group = group_of(row["pin"])
            if group is None:
                raise SystemExit(f"clock groups: {row['pin']} belongs to no unit")
            arrivals.setdefault(group, []).append(float(row["late_ps"]))
    if rows == 0:
        raise SystemExit(f"clock groups: {path} holds no arrivals")
    lines = []
    every = []
    for name, _ in GROUPS:
        if name not in arrivals:
            continue
        values = arrivals[name]
        every += values
        lines.append((name, len(values), sum(values) / len(values), max(values)))
    lines.append(("all sinks", len(every), sum(every) / len(every), max(every)))
    return lines


def self_test():
    import os
    import tempfile
    with tempfile.TemporaryDirectory() as folder:
        good = os.path.join(folder, "good.tsv")
        with open(good, "w") as table:
            table.write("corner\tpin\tearly_ps\tlate_ps\n")
            table.write("slow\tg_lane[0].u_lane.a/CLK\t100\t110\n")
            table.write("slow\tg_lane[0].u_lane.b/CLK\t100\t130\n")
            table.write("slow\tu_merge.c/CLK\t100\t120\n")
        lines = summarize(good)
        assert lines[0] == ("lane 0", 2, 120.0, 130.0), lines
        assert lines[-1] == ("all sinks", 3, 120.0, 130.0), lines
        bad = os.path.join(folder, "bad.tsv")
        with open(bad, "w") as table:
            table.write("corner\tpin\tearly_ps\tlate_ps\n")
            table.write("slow\tstray_register/CLK\t100\t110\n")
        try:
            summarize(bad)
        except SystemExit:
            pass
        else:
            raise AssertionError("a pin outside every unit was accepted")
    print("clock groups self-test: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.table:
        parser.error("an arrival table is needed")
    print(f"{'group':24s} {'sinks':>6s} {'mean':>8s} {'latest':>8s}")
    for name, count, mean, latest in summarize(args.table):
        print(f"{name:24s} {count:6d} {mean:8.1f} {latest:8.1f}")


if __name__ == "__main__":
    sys.exit(main())
