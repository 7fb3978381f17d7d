#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist from scan_in[k] to scan_out[k]."""
import argparse
import re
import sys
from collections import defaultdict

# ASAP7 cell families by name
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
LATCH = re.compile(r"(DLL|DHL)")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?"
    r"|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|\S"
)


class NetlistError(Exception):
    pass


def net_name(token):
    """One name for a net however it is written: escaped names lose the backslash, bit selects their spaces."""
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == ";":
            if current:
                yield current
            current = []
        elif token == "endmodule":
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)
    if current:
        yield current


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.modules = []
        inside = False
        for statement in statements(open(path).read()):
            head = statement[0]
            if head == "module":
                self.modules.append(net_name(statement[1]))
                inside = net_name(statement[1]) == top
            elif head == "endmodule":
                inside = False
            elif not inside:
                continue
            elif head in ("input", "output", "inout"):
                self.declare(statement)
            elif head in ("wire", "supply0", "supply1"):
                continue
            elif head == "assign":
                self.assign(statement)
            else:
                self.instance(statement)
        if top not in self.modules:
            raise NetlistError(f"no module {top}")
        for name, (cell, _) in self.instances.items():
            if cell in self.modules:
                raise NetlistError(f"{name} is an instance of {cell}: a flat netlist is needed")

    def declare(self, statement):
        width = None
        names = statement[1:]
        if len(names) >= 5 and names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for token in names:
            if token == ",":
                continue
            name = net_name(token)
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = statement[0]
            else:
                self.ports[name] = statement[0]

    def assign(self, statement):
        if len(statement) != 4 or statement[2] != "=":
            raise NetlistError(f"unparsed assign: {' '.join(statement)}")
        self.alias[net_name(statement[1])] = net_name(statement[3])

    def instance(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
        cell, name = statement[0], net_name(statement[1])
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"{name}: positional or unparsed connection near {' '.join(body[position:position + 4])}")
            pin = body[position + 1]
            end = body.index(")", position + 3)
            connection = body[position + 3:end]
            if len(connection) == 1:
                pins[pin] = net_name(connection[0])
            elif connection:
                pins[pin] = None
            position = end + 1
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.port_at = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is not None and pin not in OUTPUT_PINS:
                    self.loads[netlist.resolve(net)].append((name, pin))
        # Only scan outputs end a chain; a flop may also drive a functional port.
        for port, direction in netlist.ports.items():
            if direction == "output" and SCAN_OUT.fullmatch(port):
                self.port_at[netlist.resolve(port)].append(port)

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pins(self, name):
        return self.netlist.instances[name][1]

    def is_scan_flop(self, name):
        return "SI" in self.pins(name)

    def fanout(self, net, parity):
        """Chain ends reached from a net through buffers and inverters alone: scan inputs, latch inputs, ports."""
        ends = []
        stack = [(self.netlist.resolve(net), parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_at.get(net, []):
                ends.append(("port", port, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if pin == "SI" and self.is_scan_flop(name):
                    ends.append(("flop", name, parity))
                elif pin == "D" and LATCH.match(cell):
                    ends.append(("latch", name, parity))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pins(name).get("Y")
                    if output is not None:
                        stack.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
        return ends

    def enable_nets(self, port):
        """Nets that carry a port through buffers and inverters, with their inversion."""
        reached = {}
        stack = [(self.netlist.resolve(port), 0)]
        while stack:
            net, parity = stack.pop()
            if net in reached:
                continue
            reached[net] = parity
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pins(name).get("Y")
                    if output is not None:
                        stack.append((self.netlist.resolve(output), parity ^ (1 if INVERTER.match(cell) else 0)))
        return reached

    def trace(self, chain, owner, enables):
        """Follow one chain. Returns its record and a list of faults."""
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        record = {"chain": chain, "flops": [], "latches": [], "cells": [], "inversion": 0, "end": None}
        faults = []
        net, parity, source = start, 0, start
        while True:
            ends = self.fanout(net, parity)
            if not ends:
                faults.append(f"chain {chain}: broken after {source}, which reaches no scan input and no scan output")
                return record, faults
            if len(ends) > 1:
                listed = ", ".join(f"{kind} {name}" for kind, name, _ in ends[:4])
                faults.append(f"chain {chain}: {source} fans out to {len(ends)} chain inputs ({listed})")
                return record, faults
            kind, name, parity = ends[0]
            if kind == "port":
                if name != end:
                    faults.append(f"chain {chain}: reaches {name} instead of {end}")
                record["end"] = name
                record["inversion"] = parity
                return record, faults
            if name in owner:
                previous = owner[name]
                where = "loops back" if previous == chain else f"joins chain {previous}"
                faults.append(f"chain {chain}: {where} at {name}")
                return record, faults
            owner[name] = chain
            record["cells"].append(name)
            pins = self.pins(name)
            if kind == "latch":
                record["latches"].append(name)
                output = pins.get("Q")
            else:
                record["flops"].append(name)
                enable = pins.get("SE")
                if enable is None or enables.get(self.netlist.resolve(enable)) != 0:
                    faults.append(f"chain {chain}: scan enable of {name} does not follow scan_en")
                if "QN" in pins:
                    output, parity = pins.get("QN"), parity ^ 1
                else:
                    output = pins.get("Q")
            if output is None:
                faults.append(f"chain {chain}: {name} has no output connected")
                return record, faults
            net, source = output, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="edec")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--map", required=True, help="chain map to write (tab-separated)")
    parser.add_argument("--plusargs", help="plusargs of the shift testbench to write")
    parser.add_argument("--members", help="every chain's cells in shift order, to write")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"scan chains: cannot read {args.netlist}: {error}")
        return 2

    faults = []
    for port, direction in (("scan_en", "input"), ("scan_in[0]", "input"), ("scan_out[0]", "output")):
        if netlist.ports.get(port) != direction:
            faults.append(f"no {direction} port {port}")
    for chain in range(args.chains):
        if f"scan_in[{chain}]" not in netlist.ports or f"scan_out[{chain}]" not in netlist.ports:
            faults.append(f"chain {chain}: scan_in[{chain}] or scan_out[{chain}] is not a port")
    if faults:
        for fault in faults:
            print(f"scan chains: {fault}")
        return 1

    tracer = Tracer(netlist)
    enables = tracer.enable_nets("scan_en")
    owner = {}
    records = []
    for chain in range(args.chains):
        record, chain_faults = tracer.trace(chain, owner, enables)
        records.append(record)
        faults.extend(chain_faults)

    scan_flops = [name for name in netlist.instances if tracer.is_scan_flop(name)]
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

    with open(args.map, "w") as stream:
        stream.write(f"# scan chains of {args.top} in {args.netlist}, written by checks/scan_chains.py\n")
        stream.write("chain\tlength\tinversion\tlockup_latches\tcomplete\tfirst\tlast\n")
        for record in records:
            flops = record["flops"]
            stream.write(f"{record['chain']}\t{len(flops)}\t{record['inversion']}\t{len(record['latches'])}\t"
                         f"{'yes' if record['end'] else 'no'}\t{flops[0] if flops else '-'}\t"
                         f"{flops[-1] if flops else '-'}\n")
    if args.members:
        with open(args.members, "w") as stream:
            for record in records:
                for name in record["cells"]:
                    stream.write(f"{record['chain']}\t{tracer.cell(name)}\t{name}\n")

    if faults:
        for fault in faults[:40]:
            print(f"scan chains: {fault}")
        if len(faults) > 40:
            print(f"scan chains: {len(faults) - 40} more faults")
        print(f"scan chains: FAIL, {len(faults)} faults in {args.netlist}")
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            stream.write(f"+scan_chains={args.chains}\n")
            for record in records:
                stream.write(f"+scan_length_{record['chain']}={len(record['flops'])}\n")
                stream.write(f"+scan_inversion_{record['chain']}={record['inversion']}\n")

    lengths = [len(record["flops"]) for record in records]
    latches = sum(len(record["latches"]) for record in records)
    print(f"scan chains: {args.chains} chains, {sum(lengths)} of {len(scan_flops)} scan flops, "
          f"lengths {min(lengths)} to {max(lengths)}, {latches} lockup latches, every chain complete")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A trace that breaks down exits 2, because exit 1 reports a faulty chain.
        print(f"scan chains: trace stopped: {error}")
        sys.exit(2)
