#!/usr/bin/env python3
"""Static IR drop on VDD, VSS and VDDPLL, from the voltage files of the sign-off run's ir step."""
import argparse
import csv
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 2.0
# Static IR is taken at the typical corner, where the ASAP7 cells run at 0.7 V.
SUPPLY_VOLTS = 0.70
RAILS = {"VDD": SUPPLY_VOLTS, "VSS": 0.0, "VDDPLL": SUPPLY_VOLTS}


def worst_drop(path, nominal):
    """Largest drop at an instance pin, in volts, with the row where it is."""
    worst = None
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for field in ("Instance", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise ValueError(f"{path}: no column {field}")
        for number, row in enumerate(reader, start=2):
            if not row["Instance"]:
                continue
            try:
                drop = abs(float(row["Voltage"]) - nominal)
            except (TypeError, ValueError) as error:
                raise ValueError(f"{path} line {number}: {error}") from error
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise ValueError(f"{path}: no instance pins")
    return worst


def judge(folder, report):
    lines = []
    passed = True
    for rail, nominal in RAILS.items():
        path = Path(folder) / f"{rail}.voltage.csv"
        drop, row = worst_drop(path, nominal)
        share = 100.0 * drop / SUPPLY_VOLTS
        good = share <= LIMIT_PCT
        passed &= good
        where = row["Instance"].replace("\\", "")
        place = f" ({row.get('X location', '?')}, {row.get('Y location', '?')})"
        lines.append(f"{rail:7} {1e3 * drop:6.2f} mV {share:5.2f}%  {'pass' if good else 'FAIL'} at {where}{place}")
    lines.append(f"limit {LIMIT_PCT:g}% of {SUPPLY_VOLTS:g} V")
    lines.append("static IR: " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).write_text(text + "\n")
    return passed


def self_test():
    """Drops of 10 mV pass; 15 mV on VDDPLL fails, and so does a missing rail."""
    def write(folder, volts):
        for rail, value in volts.items():
            with open(Path(folder) / f"{rail}.voltage.csv", "w") as stream:
                stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
                stream.write(f",,M9,1.0,1.0,{RAILS[rail]}\n")
                stream.write(f"u_cell,VDD,M1,2.0,3.0,{value}\n")
    cases = (("within", {"VDD": 0.69, "VSS": 0.01, "VDDPLL": 0.69}, True),
             ("VDDPLL over", {"VDD": 0.69, "VSS": 0.01, "VDDPLL": 0.685}, False),
             ("missing rail", {"VDD": 0.69, "VSS": 0.01}, False))
    ok = True
    for name, volts, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            write(folder, volts)
            print(f"-- self-test: {name}")
            try:
                result = judge(folder, None)
            except (OSError, ValueError) as error:
                print(f"static IR: {error}: FAIL")
                result = False
            ok &= result == expected
    print("self-test: " + ("PASS" if ok else "FAIL"))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/edec/ir")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    try:
        return 0 if judge(args.ir, args.report) else 1
    except (OSError, ValueError) as error:
        print(f"static IR: {error}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
