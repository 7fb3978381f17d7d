#!/usr/bin/env python3
"""Copy a flat netlist with one fault: the cell that drives an output port changed to another function,
or one scan connection or driver input changed."""
import argparse
import re
import sys

# swaps that keep the pin names of the ASAP7 cells
SWAPS = {
    "AND2": "OR2",
    "OR2": "AND2",
    "NAND2": "NOR2",
    "NOR2": "NAND2",
    "BUF": "INV",
    "INV": "BUF",
}


# one cell instance: master, name, connections
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},]*?)\s*\)")


def scan_flops(text):
    """Scan flops in file order, each with the span of its statement and its connections."""
    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(CONNECTION.findall(match.group(3)))
        if "SI" in pins:
            flops.append((match, {pin: net.strip() for pin, net in pins.items()}))
    if len(flops) < 2:
        sys.exit("netlist_mutant: fewer than two scan flops")
    return flops


def reconnect(text, match, pin, net):
    """The statement of one instance with one pin moved to another net, or left open for an empty net."""
    body = match.group(0)
    changed, count = re.subn(r"\.(" + pin + r")\(\s*(\\\S+\s|[^(){},]*?)\s*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"netlist_mutant: {match.group(2)} has no pin {pin}")
    return text[:match.start()] + changed + text[match.end():]


def move_scan_input(text):
    """The middle scan flop takes its scan input from the next flop's scan input net, which cuts one chain."""
    flops = scan_flops(text)
    middle = len(flops) // 2
    match, pins = flops[middle]
    for other, other_pins in flops[middle + 1:] + flops[:middle]:
        if other_pins["SI"] != pins["SI"]:
            print(f"netlist_mutant: SI of {match.group(2)} moved from {pins['SI']} to {other_pins['SI']}, "
                  f"the scan input of {other.group(2)}")
            net = other_pins["SI"]
            return reconnect(text, match, "SI", net + " " if net.startswith("\\") else net)
    sys.exit("netlist_mutant: every scan flop shares one scan input net")


def open_scan_clock(text):
    """The middle scan flop loses its clock, so it never shifts."""
    flops = scan_flops(text)
    match, pins = flops[len(flops) // 2]
    print(f"netlist_mutant: CLK of {match.group(2)} ({pins.get('CLK')}) left open")
    return reconnect(text, match, "CLK", "")


def open_driver(text, port):
    """The cell that drives a port by its pin Y loses every input, so the port reads unknown."""
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        if pins.get("Y") == port:
            for pin in pins:
                if pin != "Y":
                    text = reconnect(text, match, pin, "")
                    match = INSTANCE.search(text, match.start())
            print(f"netlist_mutant: {match.group(1)} {match.group(2)} driving {port} has its inputs open")
            return text
    sys.exit(f"netlist_mutant: no cell drives {port} by its pin Y")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--port", help="swap the function of the cell that drives this port")
    mode.add_argument("--move-scan-input", action="store_true", help="cut a scan chain by moving one SI pin")
    mode.add_argument("--open-scan-clock", action="store_true", help="leave one scan flop's clock open")
    mode.add_argument("--open-driver", metavar="PORT", help="leave the inputs of the cell that drives PORT open")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.port is None:
        if args.move_scan_input:
            text = move_scan_input(text)
        elif args.open_scan_clock:
            text = open_scan_clock(text)
        else:
            text = open_driver(text, args.open_driver)
        open(args.output, "w").write(text)
        return

    # instance whose output pin Y drives the port
    instance = re.compile(r"^(\s*)(\w+)(\s+\\?\S+\s*\([^;]*?\.Y\(\s*" + re.escape(args.port) + r"\s*\)[^;]*;)", re.M | re.S)
    match = instance.search(text)
    if not match:
        sys.exit(f"netlist_mutant: no cell drives {args.port} by its pin Y")
    cell = match.group(2)
    family = re.match(r"([A-Z]+\d?)x", cell)
    if not family or family.group(1) not in SWAPS:
        sys.exit(f"netlist_mutant: no swap for {cell}")
    swapped = cell.replace(family.group(1), SWAPS[family.group(1)], 1)
    # drive strengths that the other family lacks fall back to x2
    swapped = re.sub(r"x\d+f?(p\d+)?_ASAP7", "x2_ASAP7", swapped) if swapped.startswith(("AND2", "OR2", "BUF")) else swapped
    text = text[:match.start(2)] + swapped + text[match.end(2):]
    open(args.output, "w").write(text)
    print(f"netlist_mutant: {cell} driving {args.port} is now {swapped}")


if __name__ == "__main__":
    main()
