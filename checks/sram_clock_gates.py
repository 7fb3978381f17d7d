#!/usr/bin/env python3
"""Each SRAM's clock pin is driven through the clock gate of its own wrapper, in a flat netlist."""
import argparse
import os
import re
import sys
import tempfile

MACROS = ("fakeram7_256x34", "fakeram7_2048x39", "fakeram_256x64")
OUTPUTS = {"Y", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: " ".join(net.split()) for pin, net in PIN.findall(body.strip())}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[plain(net)] = name
    if not cells:
        raise SystemExit(f"SRAM clock gates: no cells read from {path}")
    return cells, drivers


def judge(path):
    cells, drivers = read_netlist(path)
    macros = sorted(name for name, (master, _) in cells.items() if master in MACROS)
    if not macros:
        raise SystemExit(f"SRAM clock gates: no SRAM in {path}")
    lines = []
    failed = 0
    for macro in macros:
        master, pins = cells[macro]
        wrapper = macro.rsplit(".u_macro", 1)[0]
        own_gate = f"{wrapper}.u_clock_gate.u_icg"
        net = plain(pins.get("clk", ""))
        path_cells = []
        verdict = None
        while verdict is None:
            driver = drivers.get(net)
            if driver is None:
                verdict = f"FAIL {macro}: clock net {net or '(none)'} has no buffer or gate driving it"
                break
            driver_master, driver_pins = cells[driver]
            path_cells.append(driver)
            if driver_master.startswith("ICG"):
                if driver == own_gate:
                    verdict = f"pass {macro}: through {own_gate}" + (
                        f" and {len(path_cells) - 1} buffer(s)" if len(path_cells) > 1 else "")
                else:
                    verdict = f"FAIL {macro}: the first gate above its clock pin is {driver}, not {own_gate}"
            elif driver_master.startswith("BUF"):
                net = plain(driver_pins.get("A", ""))
            else:
                verdict = f"FAIL {macro}: clock net {net} is driven by {driver} ({driver_master}) before any gate"
        if verdict.startswith("FAIL"):
            failed += 1
        lines.append(verdict)
    lines.append(f"SRAM clock gates: {len(macros) - failed} of {len(macros)} macros clocked through their own gate: "
                 + ("PASS" if failed == 0 else "FAIL"))
    return failed == 0, lines


def self_test(path):
    good, lines = judge(path)
    if not good:
        print("\n".join(lines))
        raise SystemExit("SRAM clock gates self-test: the netlist itself fails, so no bad copy can be judged")
    cells, _ = read_netlist(path)
    macro = sorted(name for name, (master, _) in cells.items() if master in MACROS)[0]
    gate = macro.rsplit(".u_macro", 1)[0] + ".u_clock_gate.u_icg"
    gate_input = cells[gate][1]["CLK"]
    macro_net = cells[macro][1]["clk"]
    text = open(path).read()
    escaped = "\\" + macro if re.search(r"[\[\].$]", macro) else macro
    start = text.index(escaped + " ")
    end = text.index(");", start)
    body = text[start:end]
    changed = body.replace(f".clk({macro_net})", f".clk({gate_input})", 1)
    if changed == body:
        raise SystemExit(f"SRAM clock gates self-test: could not rewire {macro}")
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "bad.v")
        with open(bad, "w") as out:
            out.write(text[:start] + changed + text[end:])
        bad_good, bad_lines = judge(bad)
    if bad_good:
        raise SystemExit(f"SRAM clock gates self-test: FAIL, {macro} hung beside its gate passed")
    print(next(line for line in bad_lines if line.startswith("FAIL")))
    print(f"SRAM clock gates self-test: PASS ({macro} hung beside its gate was caught)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test(args.netlist)
        return 0
    good, lines = judge(args.netlist)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(f"netlist {args.netlist}\n" + text)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
