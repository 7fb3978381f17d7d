#!/usr/bin/env python3
"""Copy a word-level reference with each $adff whose clear is tied inactive written as a $dff.

A synchronizer instantiated with its asynchronous reset tied off is an $adff with a constant ARST in
the reference, while synthesis reads it as a plain flip-flop. Both forms hold and load the same
values, and the plain form lets the synthesis stages pair these registers.
"""
import argparse
import re
import sys

CELL = re.compile(r"\\\$adff\s+#\((?P<parameters>[^;]*?)\)\s*(?P<name>\S+)\s*\((?P<ports>[^;]*?)\);", re.S)
PAIR = re.compile(r"\.(\w+)\(([^()]*)\)")
CONSTANT = re.compile(r"^1'[bh]([01])$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.reference).read()
    count = 0

    def rewrite(match):
        nonlocal count
        parameters = dict((key, value.strip()) for key, value in PAIR.findall(match.group("parameters")))
        ports = dict((key, value.strip()) for key, value in PAIR.findall(match.group("ports")))
        if set(parameters) != {"ARST_POLARITY", "ARST_VALUE", "CLK_POLARITY", "WIDTH"} or set(ports) != {"ARST", "CLK", "D", "Q"}:
            sys.exit(f"ref_plain_registers: unexpected form of {match.group('name')}")
        level = CONSTANT.match(ports["ARST"])
        polarity = CONSTANT.match(parameters["ARST_POLARITY"])
        if not level or not polarity or level.group(1) == polarity.group(1):
            return match.group(0)
        count += 1
        return (f"\\$dff  #(\n    .CLK_POLARITY({parameters['CLK_POLARITY']}),\n    .WIDTH({parameters['WIDTH']})\n"
                f"  ) {match.group('name')} (\n    .CLK({ports['CLK']} ),\n    .D({ports['D']} ),\n    .Q({ports['Q']} )\n  );")

    text = CELL.sub(rewrite, text)
    open(args.output, "w").write(text)
    print(f"ref_plain_registers: {count} flip-flops with a clear tied inactive written as $dff")


if __name__ == "__main__":
    main()
