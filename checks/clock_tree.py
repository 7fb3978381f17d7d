#!/usr/bin/env python3
"""Core clock insertion and skew at every corner, from the arrival tables of checks/clock_arrivals.tcl."""
import argparse
import csv
import sys
import tempfile
from pathlib import Path

INSERTION_PS = 350.0
SKEW_PS = 80.0


def read_table(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != ["corner", "pin", "early_ps", "late_ps"]:
            raise ValueError(f"{path}: unexpected header {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["corner"], row["pin"], float(row["early_ps"]), float(row["late_ps"])))
            except (TypeError, ValueError) as error:
                raise ValueError(f"{path} line {number}: {error}") from error
    if not rows:
        raise ValueError(f"{path}: no register clock pins")
    return rows


def judge(paths, corners, report):
    """Insertion is the latest late arrival; skew spans the late arrivals, so both ends carry the same derate."""
    seen = {}
    for path in paths:
        for corner, pin, early, late in read_table(path):
            seen.setdefault(corner, []).append((pin, early, late))
    passed = True
    lines = [f"{'corner':8} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}  result"]
    for corner in corners:
        if corner not in seen:
            lines.append(f"{corner:8} no arrivals: FAIL")
            passed = False
            continue
        sinks = seen[corner]
        latest = max(sinks, key=lambda sink: sink[2])
        earliest = min(sinks, key=lambda sink: sink[2])
        skew = latest[2] - earliest[2]
        good = latest[2] <= INSERTION_PS and skew <= SKEW_PS
        passed &= good
        lines.append(f"{corner:8} {len(sinks):6d} {earliest[2]:9.1f} {latest[2]:9.1f} {skew:7.1f}  "
                     f"{'pass' if good else 'FAIL'} (latest {latest[0]}, earliest {earliest[0]})")
    lines.append(f"limits: insertion {INSERTION_PS:.0f} ps, skew {SKEW_PS:.0f} ps")
    lines.append("clock tree: " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).write_text(text + "\n")
    return passed


def self_test():
    """A tree within both limits passes; one late sink, a wide spread or a missing corner fails."""
    cases = {
        "good": ([("slow", 280.0), ("slow", 300.0), ("fast", 150.0), ("fast", 170.0)], True),
        "late sink": ([("slow", 300.0), ("slow", 351.0), ("fast", 150.0), ("fast", 170.0)], False),
        "wide skew": ([("slow", 200.0), ("slow", 290.0), ("fast", 150.0), ("fast", 170.0)], False),
        "missing corner": ([("slow", 280.0), ("slow", 300.0)], False),
    }
    ok = True
    with tempfile.TemporaryDirectory() as folder:
        for name, (sinks, expected) in cases.items():
            path = Path(folder) / "arrivals.tsv"
            with open(path, "w") as stream:
                stream.write("corner\tpin\tearly_ps\tlate_ps\n")
                for index, (corner, late) in enumerate(sinks):
                    stream.write(f"{corner}\tr{index}/CLK\t{late * 0.9:.1f}\t{late:.1f}\n")
            print(f"-- self-test: {name}")
            result = judge([path], ["slow", "fast"], None)
            ok &= result == expected
        path = Path(folder) / "broken.tsv"
        path.write_text("corner\tpin\tearly_ps\tlate_ps\nslow\tr0/CLK\tx\t1\n")
        print("-- self-test: unparsed line")
        try:
            judge([path], ["slow"], None)
            ok = False
        except ValueError as error:
            print(f"refused: {error}")
    print("self-test: " + ("PASS" if ok else "FAIL"))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="*")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.tables:
        print("clock tree: no arrival tables: FAIL")
        return 1
    try:
        return 0 if judge(args.tables, args.corners.split(","), args.report) else 1
    except (OSError, ValueError) as error:
        print(f"clock tree: {error}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
