#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, without spare cells and with lockup latches made wires.

Spare cells carry no function: their inputs are tied, and a spare flop only passes the scan chain on.
Each instance whose name matches --spares is dropped. A net that a dropped cell drove and that a kept
cell still reads is joined to the scan input of that cell, which re-joins a chain around a spare flop,
also where repair buffered the hop; any other such net is an error, since a spare that drives logic has been taken into use. Each latch
named by --bypass becomes a wire from its data to its output.
"""
import argparse
import fnmatch
import gzip
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$\[\]\.]*)[ \t]*\((.*?)\);[ \t]*\n",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def output_pins(libraries):
    # cell name: set of output pins, from the Liberty files
    outputs = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 4000])
                if direction and direction.group(1) == "output":
                    pins.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 4000])
                if direction and direction.group(1) == "output":
                    pins.add(bus.group(1))
            outputs[cell.group(1)] = pins
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file, for the output pins")
    parser.add_argument("--spares", default=r"\.spare_[0-9]+_", help="regular expression on instance names")
    parser.add_argument("--bypass", action="append", default=[], help="latch instance name or pattern")
    parser.add_argument("--scan-input", default="SI", help="scan input pin of the flops")
    parser.add_argument("netlist")
    parser.add_argument("result")
    args = parser.parse_args()
    outputs = output_pins(args.liberty)
    spares = re.compile(args.spares)
    text = open(args.netlist).read()

    instances = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in KEYWORDS:
            continue
        pins = dict(CONNECTION.findall(match.group(3)))
        instances.append((match, cell, name.lstrip("\\"), pins))

    dropped = [item for item in instances if spares.search(item[2])]
    bypassed = [item for item in instances if any(fnmatch.fnmatchcase(item[2], pattern) for pattern in args.bypass)]

    # readers of each net among the cells that stay
    gone = {id(item[0]) for item in dropped + bypassed}
    readers = {}
    for match, cell, name, pins in instances:
        if id(match) in gone or not pins:
            continue
        if cell not in outputs:
            sys.exit(f"equivalence_candidate: cell {cell} of {name} is in no Liberty file given")
        for pin, net in pins.items():
            if pin not in outputs[cell] and net:
                readers.setdefault(net, []).append(f"{name}/{pin}")
    assigned = set()
    for line in re.findall(r"^\s*assign\s+[^=]+=\s*([^;]+);", text, re.M):
        assigned.add(line.strip())

    # Repair may buffer a chain's hop, so a net that reaches scan inputs only through buffers and
    # inverters still counts as the chain.
    cells_of_reader = {}
    for match, cell, name, pins in instances:
        if id(match) in gone:
            continue
        cells_of_reader[name] = (cell, pins)

    def scan_only(net, seen=()):
        users = readers.get(net, [])
        if net in assigned or net in seen:
            return False
        if not users:
            # a buffered hop into another spare flop, which is dropped too
            return bool(seen)
        for user in users:
            if user.endswith("/" + args.scan_input):
                continue
            name = user.rsplit("/", 1)[0]
            cell, pins = cells_of_reader[name]
            if not re.match(r"(BUF|INV|HB)", cell):
                return False
            driven = [pins[pin] for pin in outputs[cell] if pins.get(pin)]
            if len(driven) != 1 or not scan_only(driven[0], seen + (net,)):
                return False
        return True

    # scan input behind each spare flop's output, to join a chain past several spares in a row
    behind = {}
    for match, cell, name, pins in dropped:
        driven = [pins[pin] for pin in outputs.get(cell, set()) if pins.get(pin)]
        if args.scan_input in pins and len(driven) == 1:
            behind[driven[0]] = pins[args.scan_input]

    joins = []
    for match, cell, name, pins in dropped:
        if cell not in outputs:
            sys.exit(f"equivalence_candidate: cell {cell} of spare {name} is in no Liberty file given")
        driven = [pins[pin] for pin in outputs[cell] if pins.get(pin)]
        for net in driven:
            if net not in readers and net not in assigned:
                continue
            users = readers.get(net, []) + (["an assignment"] if net in assigned else [])
            chain = scan_only(net)
            if not chain or args.scan_input not in pins or len(driven) != 1:
                sys.exit(f"equivalence_candidate: spare {name} drives {net}, read by {', '.join(users[:3])}")
            source = pins[args.scan_input]
            seen = {net}
            while source in behind:
                if source in seen:
                    sys.exit(f"equivalence_candidate: spare flops in a ring at {source}")
                seen.add(source)
                source = behind[source]
            joins.append((net, source))
    for match, cell, name, pins in bypassed:
        data = [net for pin, net in pins.items() if pin not in outputs.get(cell, set()) and pin == "D"]
        driven = [pins[pin] for pin in outputs.get(cell, set()) if pins.get(pin)]
        if len(data) != 1 or len(driven) != 1:
            sys.exit(f"equivalence_candidate: {name} ({cell}) is not a latch with one data pin and one output")
        joins.append((driven[0], data[0]))

    # drop the cells, then drive what they drove
    pieces = []
    position = 0
    for match in sorted((item[0] for item in dropped + bypassed), key=lambda item: item.start()):
        pieces.append(text[position:match.start()])
        position = match.end()
    pieces.append(text[position:])
    text = "".join(pieces)
    end = text.rfind("endmodule")
    text = text[:end] + "".join(f"  assign {net} = {source} ;\n" for net, source in joins) + text[end:]
    open(args.result, "w").write(text)
    print(f"equivalence_candidate: {len(dropped)} spare cells dropped, {len(bypassed)} latches bypassed, "
          f"{len(joins)} nets joined")


if __name__ == "__main__":
    main()
