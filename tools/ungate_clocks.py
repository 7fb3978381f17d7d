#!/usr/bin/env python3
"""Copy a flat netlist with the named clock gates turned into enables of their flip-flops.

Each flip-flop behind a named gate takes the gate's own clock, and its data pin a multiplexer that keeps
its value unless the gate's enable or test enable is high. The copy is for the equivalence check only:
the check proves it equal to the netlist, register by register, and proves the RTL against it.
"""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$\[\]\.]*)[ \t]*\((.*?)\);[ \t]*\n",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# kit cells of the enable logic
OR_CELL = "OR2x2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
MULTIPLEXER = "AO22x1_ASAP7_75t_R"
PREFIX = "ungated_"


def reconnect(body, pin, net):
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"ungate_clocks: no pin {pin} in {body.split('(')[0].strip()}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True, help="instance name pattern of the gates to turn into enables")
    parser.add_argument("netlist")
    parser.add_argument("result")
    args = parser.parse_args()
    text = open(args.netlist).read()
    if PREFIX in text:
        sys.exit(f"ungate_clocks: names that begin with {PREFIX} are in use in {args.netlist}")

    instances = []
    gates = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = dict(CONNECTION.findall(match.group(3)))
        instances.append((match, name, pins))
        if fnmatch.fnmatchcase(name, args.gates):
            if not {"CLK", "ENA", "SE", "GCLK"} <= set(pins):
                sys.exit(f"ungate_clocks: {name} is not a clock gate with CLK, ENA, SE and GCLK")
            gates[pins["GCLK"]] = pins

    pieces = []
    cells = []
    wires = []
    enables = {}
    position = 0
    flops = 0
    for match, name, pins in instances:
        gated = [pin for pin, net in pins.items() if net in gates]
        if not gated:
            continue
        pieces.append(text[position:match.start()])
        position = match.end()
        if "GCLK" in gated and pins["GCLK"] in gates and fnmatch.fnmatchcase(name, args.gates):
            continue
        state = pins.get("QN") or pins.get("Q")
        if gated != ["CLK"] or "D" not in pins or not state:
            sys.exit(f"ungate_clocks: {name} reads a gated clock on {', '.join(gated)} and is not a flip-flop")
        gate = gates[pins["CLK"]]

        # one enable for each gate: its enable or its test enable
        if pins["CLK"] not in enables:
            enable = f"{PREFIX}enable_{len(enables)}"
            wires += [enable, enable + "_n"]
            cells.append(f" {OR_CELL} {enable}_or (.A({gate['ENA']}), .B({gate['SE']}), .Y({enable}));\n"
                         f" {INVERTER} {enable}_inv (.A({enable}), .Y({enable}_n));\n")
            enables[pins["CLK"]] = enable
        enable = enables[pins["CLK"]]

        # the flop keeps its value while the enable is low
        data = f"{PREFIX}data_{flops}"
        held = state
        if "QN" in pins:
            held = f"{PREFIX}state_{flops}"
            wires.append(held)
            cells.append(f" {INVERTER} {held}_inv (.A({pins['QN']}), .Y({held}));\n")
        wires.append(data)
        cells.append(f" {MULTIPLEXER} {data}_mux (.A1({enable}), .A2({pins['D']}), .B1({enable}_n), .B2({held}), "
                     f".Y({data}));\n")
        body = reconnect(reconnect(match.group(0), "CLK", gate["CLK"]), "D", data)
        pieces.append(body)
        flops += 1
    pieces.append(text[position:])
    text = "".join(pieces)

    # The reader takes a net used before its declaration as implicit, so the new wires go first.
    first = re.search(r"^\s*wire\b", text, re.M)
    if not first:
        sys.exit(f"ungate_clocks: no wire declaration in {args.netlist}")
    text = text[:first.start()] + "\n" + "".join(f" wire {wire};\n" for wire in wires) + text[first.start():]
    end = text.rfind("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    open(args.result, "w").write(text)
    print(f"ungate_clocks: {len(gates)} clock gates turned into enables of {flops} flip-flops")


if __name__ == "__main__":
    main()
