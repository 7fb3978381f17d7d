#!/usr/bin/env python3
"""Copy a flat Verilog netlist without the named output ports (declarations, port list and their drivers)."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()
    for port in args.port:
        name = re.escape(port)
        # port list entry
        text = re.sub(r"(\(\s*|,\s*)\\?" + name + r"\b\s*(?=[,)])", lambda m: m.group(1) if m.group(1).startswith("(") else "", text)
        text = re.sub(r"\(\s*,", "(", text)
        # declaration and assignments to the port or its bits
        text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?\\?" + name + r"\s*;\s*$\n", "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+\\?" + name + r"\b[^;]*;\s*$\n", "", text, flags=re.M)
        # cell pins that drove the port are left open
        text = re.sub(r"(\.\w+\()\s*\\?" + name + r"(\s*\[\d+\])?\s*\)", r"\1)", text)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
