#!/usr/bin/env python3
"""Spare cell groups of a placed or routed edec DEF: count, completeness, wiring and reach."""
import argparse
import glob
import math
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict

from floorplan_check import read_settings
from layout_files import macro_sizes

SPARE = re.compile(r"\.spare_[0-9]+_")
NAME = re.compile(r"^(.+)\.spare_([0-9]+)_([a-z0-9]+)$")
UNITS = re.compile(r"^(g_lane\[[0-9]+\]|u_setup|u_merge|u_regs|u_ingest)\.")
KINDS = ("nand2", "nor2", "tielo", "tiehi", "inv", "aoi", "oai", "mux", "flop")
NOT_LOGIC = ("FILLER", "TAPCELL", "DECAP", "TIE")


def kind_of(label):
    """Kind of a spare's label, without the digit that tells two of a kind apart."""
    for kind in KINDS:
        if label == kind or (label.startswith(kind) and label[len(kind):].isdigit()):
            return kind
    return None


def family(master):
    """A master's function, without drive and threshold: SDFHx2_ASAP7_75t_L gives SDFH."""
    return re.sub(r"x[0-9].*$", "", master)


def unescape(name):
    return name.replace("\\", "")


def read_layout(path):
    """Components and the pins of each net, read line by line; the wiring after a net's pins is skipped."""
    units = None
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    raise ValueError(f"component {words[1]} is not placed on one line")
                components[unescape(words[1])] = (words[2], match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
                continue
            if section != "NETS":
                continue
            if words[0] == "-":
                net = unescape(words[1])
                nets[net] = []
                words = words[2:]
            elif net is None:
                continue
            index = 0
            while index < len(words):
                if words[index] in ("+", ";"):
                    net = None
                    break
                if words[index] == "(" and index + 3 < len(words):
                    nets[net].append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                    continue
                index += 1
    if units is None or not components:
        raise ValueError(f"{path}: no UNITS or COMPONENTS")
    return units, components, nets


def composition(settings):
    cells = settings["spare_cells"]
    return dict(zip(cells[0::2], cells[1::2]))


def judge(layout, sizes, settings, lines):
    """Fills lines with the findings and returns (failures, groups)."""
    units, components, nets = layout
    wanted = composition(settings)
    bound = settings["spare_bound"]
    failures = []

    groups = defaultdict(dict)
    for name, (master, status, x, y, orient) in components.items():
        if not SPARE.search(name):
            continue
        match = NAME.match(name)
        kind = kind_of(match.group(3)) if match else None
        if not match or not kind or not UNITS.match(match.group(1) + "."):
            failures.append(f"spare {name} is not named <unit>.spare_<NN>_<kind>")
            continue
        groups[match.group(2)][match.group(3)] = (name, match.group(1), master, status, x, y)

    pin_net = {}
    for net, pins in nets.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net

    def box(master, x, y):
        width, height = sizes[master][:2]
        return (x / units, y / units, x / units + width, y / units + height)

    table = []
    for number in sorted(groups, key=int):
        members = groups[number]
        unit_names = {member[1] for member in members.values()}
        label = f"spare_{number}"
        if len(unit_names) != 1:
            failures.append(f"{label} spans units {' '.join(sorted(unit_names))}")
        unit = sorted(unit_names)[0]
        missing = sorted(set(wanted) - set(members))
        extra = sorted(set(members) - set(wanted))
        if missing or extra:
            failures.append(f"{label} of {unit} is incomplete: missing {' '.join(missing) or 'none'}, extra {' '.join(extra) or 'none'}")
        for kind, (name, _, master, status, x, y) in members.items():
            if kind in wanted and family(master) != family(wanted[kind]):
                failures.append(f"{name} is {master}, not a {family(wanted[kind])}")
            if status != "FIXED":
                failures.append(f"{name} is {status}, not FIXED")
        boxes = [box(member[2], member[4], member[5]) for member in members.values()]
        left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
        right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
        if right - left > 5.0 or top - bottom > 1.0:
            failures.append(f"{label} of {unit} spreads over {right - left:.2f} x {top - bottom:.2f} um")

        # wiring: gate inputs and the flop's D on the group's tie-low net, which holds nothing else
        tie = members.get("tielo")
        low = pin_net.get((tie[0], "L")) if tie else None
        if low is None:
            failures.append(f"{label} of {unit} has no tie-low net")
        else:
            strangers = [c for c, p in nets[low] if c not in {m[0] for m in members.values()}]
            if strangers:
                failures.append(f"{label}: its tie net {low} reaches {strangers[0]} outside the group")
        for kind, (name, _, master, status, x, y) in members.items():
            if kind in ("tielo", "tiehi"):
                continue
            if kind == "flop":
                for pin in ("D", "SE", "SI", "CLK", "QN"):
                    if (name, pin) not in pin_net:
                        failures.append(f"{name}/{pin} is open")
                if low and pin_net.get((name, "D")) != low:
                    failures.append(f"{name}/D is on {pin_net.get((name, 'D'))}, not the group's tie net")
                clock = pin_net.get((name, "CLK"))
                if clock and (clock == low or any(components.get(c, ("",))[0].startswith("TIE") for c, _ in nets[clock])):
                    failures.append(f"{name}/CLK is tied")
                continue
            open_inputs = [pin for pin in sizes[master][3] if (name, pin) not in pin_net]
            if open_inputs:
                failures.append(f"{name} has open inputs {' '.join(open_inputs)}")
            wrong = [pin for pin in sizes[master][3] if (name, pin) in pin_net and pin_net[(name, pin)] != low]
            if low and wrong:
                failures.append(f"{name}/{wrong[0]} is on {pin_net[(name, wrong[0])]}, not the group's tie net")
        centre = ((left + right) / 2, (bottom + top) / 2)
        table.append((label, unit, len(members), centre))

    # regions: every lane of the layout and every shared unit that fixes touch has a group
    regions = {match.group(1) for name in components if (match := UNITS.match(name)) and not SPARE.search(name)}
    per_unit = Counter(row[1] for row in table)
    for region in sorted(regions):
        if per_unit[region] == 0:
            failures.append(f"region {region} has no spare group")

    # reach: every logic cell within the bound of a group's centre
    centres = [row[3] for row in table]
    worst = (0.0, None)
    logic_area = 0.0
    spare_area = 0.0
    for name, (master, status, x, y, orient) in components.items():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        if sizes[master][2] != "CORE" or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        area = sizes[master][0] * sizes[master][1]
        if SPARE.search(name):
            spare_area += area
            continue
        logic_area += area
        if master.startswith(NOT_LOGIC) or not centres:
            continue
        cx = x / units + sizes[master][0] / 2
        cy = y / units + sizes[master][1] / 2
        nearest = min(math.hypot(cx - gx, cy - gy) for gx, gy in centres)
        if nearest > worst[0]:
            worst = (nearest, name)
    if not centres:
        failures.append("no spare group in the layout")
    elif worst[0] > bound:
        failures.append(f"{worst[1]} lies {worst[0]:.1f} um from the nearest group, over the bound of {bound:g} um")

    kinds = Counter(kind_of(kind) for members in groups.values() for kind in members)
    lines.append(f"spare groups: {len(table)}, cells: {sum(kinds.values())} "
                 f"({', '.join(f'{kind} {kinds[kind]}' for kind in KINDS if kinds[kind])})")
    lines.append("groups by region: " + ", ".join(f"{region} {per_unit[region]}" for region in sorted(regions)))
    share = 100 * spare_area / (spare_area + logic_area) if logic_area else 0.0
    lines.append(f"spare area: {spare_area:.1f} um2 of {spare_area + logic_area:.1f} um2 of standard cells ({share:.2f}%)")
    lines.append(f"largest distance from a logic cell to a group: {worst[0]:.1f} um ({worst[1]}), bound {bound:g} um")
    return failures, table


def write_table(table, path, source):
    rows = [(label, unit, str(cells), f"{x:.1f}, {y:.1f}") for label, unit, cells, (x, y) in table]
    heads = ("group", "unit", "cells", "centre (x, y um)")
    widths = [max(len(head), *(len(row[i]) for row in rows)) for i, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    text = [f".. Generated by checks/spare_cells.py from {source}; edit the layout, not this file.", "", rule,
            "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


def lef_files(extra):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += [os.path.join(platform, name + ".lef") for name in ("fakeram7_256x34", "fakeram7_2048x39", "fakeram_256x64")]
    paths.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "views", "edec_pll", "edec_pll.lef"))
    return paths + extra


def cell_pins(paths):
    """{macro: (class, [input pin names])}, for the reach and the wiring tests."""
    found = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                found[macro] = ["CORE", []]
            elif macro and pin is None and len(words) >= 2 and words[0] == "CLASS":
                found[macro][0] = words[1].rstrip(";")
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1].rstrip(";") == "INPUT":
                found[macro][1].append(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return found


def check(def_path, lefs, settings, report=None, table=None):
    """Prints and writes the findings; returns the failures."""
    lines = []
    try:
        pins = cell_pins(lefs)
        sizes = {name: (width, height, *pins.get(name, ("CORE", []))) for name, (width, height, _) in macro_sizes(lefs).items()}
        failures, rows = judge(read_layout(def_path), sizes, settings, lines)
    except (OSError, KeyError, ValueError, IndexError) as error:
        failures, rows = [f"run: {type(error).__name__}: {error}"], []
    lines += ["FAIL " + failure for failure in failures]
    lines.append("spare cells: " + ("FAIL" if failures else "PASS"))
    print("\n".join(lines))
    if report:
        with open(report, "w") as out:
            out.write("\n".join(lines) + "\n")
    if table and not failures:
        write_table(rows, table, os.path.basename(def_path))
    return failures


def self_test(def_path, lefs, settings, region):
    """The check must refuse a copy of the layout whose region has lost its spares."""
    print(f"-- self-test: the spares of {region} taken out of a copy of {def_path}")
    taken = 0
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "without_spares.def")
        prefix = region + ".spare_"
        with open(def_path) as source, open(copy, "w") as out:
            section = None
            for line in source:
                words = line.split()
                if words[:1] == ["COMPONENTS"] or words[:1] == ["NETS"]:
                    section = words[0]
                elif words[:1] == ["END"]:
                    section = None
                if section == "COMPONENTS" and words[:1] == ["-"] and unescape(words[1]).startswith(prefix):
                    taken += 1
                    continue
                out.write(line)
        if taken == 0:
            print(f"self-test: FAIL, {region} has no spares to take out")
            return 1
        failures = check(copy, lefs, settings)
    if f"region {region} has no spare group" in failures:
        print(f"self-test: PASS, the copy without the {taken} spares of {region} was refused")
        return 0
    print(f"self-test: FAIL, the copy without the spares of {region} was not refused for its region")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    parser.add_argument("--table", help="reStructuredText table of the groups, written when the check passes")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--region", default="u_regs", help="the region that the self-test strips")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
    except OSError as error:
        print(f"spare cells: {error}: FAIL")
        return 1
    lefs = lef_files(args.lef)
    if args.self_test:
        return self_test(args.def_path, lefs, settings, args.region)
    return 1 if check(args.def_path, lefs, settings, args.report, args.table) else 0


if __name__ == "__main__":
    sys.exit(main())
