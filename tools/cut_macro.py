#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one macro instance replaced by ports of the top.

Each output pin of the instance becomes an input of the top that drives the pin's net, and each input
pin becomes an output of the top that carries the pin's net, named PREFIX_PIN. Directions and widths
come from the macro's black-box model. A clock that the macro makes can then be named as a clock of
the equivalence job, and the macro's inputs are still compared, as outputs.
"""
import argparse
import re
import sys


def read_model(path, cell):
    # pin: (direction, bits) from a black-box module with non-ANSI declarations
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = re.search(r"\bmodule\s+" + re.escape(cell) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"cut_macro: no module {cell} in {path}")
    pins = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1)):
        bits = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            pins[name.strip()] = (direction, bits)
    if not pins:
        sys.exit(f"cut_macro: module {cell} in {path} declares no pins")
    return pins


def split_connections(body):
    # .pin(expression) pairs; expressions may hold braces, escaped names and bit selects
    connections = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        open_paren = body.index("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 0
        for index in range(open_paren, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        connections[pin] = " ".join(body[open_paren + 1:index].split())
        position = index + 1
    return connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="black-box Verilog of the macro")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("netlist")
    parser.add_argument("result")
    args = parser.parse_args()
    pins = read_model(args.model, args.cell)
    text = open(args.netlist).read()

    # the one instance
    pattern = re.compile(r"^[ \t]*" + re.escape(args.cell) + r"\s+\\?" + re.escape(args.instance)
                         + r"\s*\((.*?)\);[ \t]*\n", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"cut_macro: {len(found)} instances {args.instance} of {args.cell} in {args.netlist}")
    connections = split_connections(found[0])
    unknown = set(connections) - set(pins)
    if unknown:
        sys.exit(f"cut_macro: {args.instance} has pins {sorted(unknown)} that {args.cell} lacks")
    text = pattern.sub("", text, count=1)

    # new ports; the assignments go last, after every declaration of the nets they name
    ports = []
    declarations = []
    assignments = []
    for pin, net in sorted(connections.items()):
        if not net:
            continue
        direction, bits = pins[pin]
        port = f"{args.prefix}_{pin}"
        if re.search(r"(?<![\w$.\\])" + re.escape(port) + r"(?![\w$])", text):
            sys.exit(f"cut_macro: the name {port} is in use in {args.netlist}")
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        ports.append(port)
        if direction == "output":
            declarations.append(f"  input {vector}{port};\n  wire {vector}{port};\n")
            assignments.append(f"  assign {net} = {port};\n")
        else:
            declarations.append(f"  output {vector}{port};\n  wire {vector}{port};\n")
            assignments.append(f"  assign {port} = {net} ;\n")

    header = re.compile(r"^(\s*module\s+\w+\s*\()(.*?\)\s*;)", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"cut_macro: no module header in {args.netlist}")
    text = (text[:match.start()] + match.group(1) + ", ".join(ports) + ",\n    " + match.group(2) + "\n"
            + "".join(declarations) + text[match.end():])
    end = text.rfind("endmodule")
    text = text[:end] + "".join(assignments) + text[end:]
    open(args.result, "w").write(text)


if __name__ == "__main__":
    main()
