#!/usr/bin/env python3
"""Copy a flat netlist with the cell that drives one output port changed to another function."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()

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
