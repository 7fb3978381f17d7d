#!/usr/bin/env python3
"""Deliberate test bug: an SRAM clocked from the input of its wrapper's clock gate, in a copy of the hand-off netlist."""
import argparse
import os
import re
import sys


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name + " "


def instance(text, name):
    """Start and end of an instance's statement, from its name to the closing ');'."""
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped(name)), text, re.M)
    if not match:
        raise ValueError("no instance %s" % name)
    return match.start(), text.index(");", match.end()) + 2


def pin_net(body, pin):
    match = re.search(r"\.%s\(\s*(.*?)\s*\)\s*[,)]" % pin, body, re.S)
    if not match:
        raise ValueError("no pin %s in %s" % (pin, body.split("(", 1)[0].strip()))
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/backend/eco.v")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    gate = args.macro.rsplit(".u_macro", 1)[0] + ".u_clock_gate.u_icg"
    start, end = instance(text, gate)
    ungated = pin_net(text[start:end], "CLK").group(1)

    # the macro's clock pin onto the gate's input net
    start, end = instance(text, args.macro)
    body = text[start:end]
    clock = pin_net(body, "clk")
    gated = clock.group(1)
    if gated == ungated:
        raise ValueError("%s is already clocked from %s" % (args.macro, ungated))
    # an escaped name ends at a space
    body = body[:clock.start(1)] + ungated + (" " if ungated.startswith("\\") else "") + body[clock.end(1):]

    temporary = args.netlist + ".fault"
    with open(temporary, "w") as out:
        out.write(text[:start] + body + text[end:])
    # a new file, so that a linked original stays as it was
    os.replace(temporary, args.netlist)
    print("%s clocked from %s, the input of %s, in place of %s" % (args.macro, ungated, gate, gated))
    return 0


if __name__ == "__main__":
    sys.exit(main())
