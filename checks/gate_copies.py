#!/usr/bin/env python3
"""Regional copies of the unit clock gates: each the same cell as its original, its inputs from the same sources."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
COPY = re.compile(r"^(.*u_clock_gate\.u_icg)_region\d+$")
OUTPUTS = {"GCLK"}


BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")


def gates(text):
    """{instance: (cell, {input pin: source})} of every unit gate and copy. A source is the net that drives the
    pin once buffers are passed: the tree's arms and repair's buffers stand between a copy and its signals."""
    found = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        if BUFFER.match(cell) and "A" in pins and "Y" in pins:
            driver[pins["Y"]] = pins["A"]
        if name.endswith("u_clock_gate.u_icg") or COPY.match(name):
            found[name] = (cell, {pin: net for pin, net in pins.items() if pin not in OUTPUTS})
    for name, (cell, pins) in found.items():
        for pin, net in pins.items():
            seen = set()
            while net in driver and net not in seen:
                seen.add(net)
                net = driver[net]
            pins[pin] = net
    return found


def judge(found):
    lines = []
    copies = sorted(name for name in found if COPY.match(name))
    failed = 0
    for name in copies:
        original = COPY.match(name).group(1)
        if original not in found:
            lines.append("FAIL %s: no original %s" % (name, original))
            failed += 1
            continue
        cell, pins = found[name]
        cell_original, pins_original = found[original]
        if cell != cell_original or pins != pins_original:
            differ = sorted(pin for pin in set(pins) | set(pins_original) if pins.get(pin) != pins_original.get(pin))
            lines.append("FAIL %s: %s on %s, original %s; inputs that differ: %s"
                         % (name, cell, pins, cell_original, ", ".join(differ) or "none"))
            failed += 1
    if not copies:
        lines.append("FAIL no regional copy of a unit gate found")
        failed += 1
    lines.append("gate copies: %d of %d the same cell as the original, with inputs from the same sources: %s"
                 % (len(copies) - failed if copies else 0, len(copies), "PASS" if not failed else "FAIL"))
    return lines, not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    text = open(args.netlist).read()
    found = gates(text)

    if args.self_test:
        # the first copy's enable moved onto its scan-enable net must fail
        copy = sorted(name for name in found if COPY.match(name))[0]
        cell, pins = found[copy]
        found[copy] = (cell, dict(pins, ENA=pins["SE"]))
        lines, passed = judge(found)
        print("\n".join(line for line in lines if line.startswith("FAIL") or line.startswith("gate copies")))
        if passed:
            print("FAIL gate copies self-test: a copy with another enable passed")
            return 1
        print("PASS gate copies self-test: the copy %s with another enable was found" % copy)
        return 0

    lines, passed = judge(found)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
