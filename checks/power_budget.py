#!/usr/bin/env python3
"""Power of a sign-off run split by part, unit and SRAM master, the workload's SRAM and register
activity, and what clock gating of registers and SRAMs could save.

    checks/power_budget.py --split build/power_split --activity build/power_activity \
        --report build/signoff/r20/report.json --registers build/flow/synth/registers.txt \
        --netlist build/backend/eco.v --out build/power_split/tables.rst

Exit status: 0 when the split's total is within 1% of the run's recorded power, 1 when it is not,
2 when an input is missing or cannot be read.
"""
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNITS = ["u_clocking", "u_regs", "u_ingest", "u_setup", "g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "u_merge",
         "clock tree", "other"]
MASTERS = ["fakeram7_256x34", "fakeram7_2048x39", "fakeram_256x64", "edec_pll"]
PARTS = ["clock network", "registers", "logic", "macros, Liberty", "macros, fixed"]
GROUP_PART = {"clock": "clock network", "sequential": "registers", "combinational": "logic", "macro": "macros, Liberty"}
TOLERANCE = 0.01


class CannotRun(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"no file {path}")
    return path.read_text()


def table(path, columns):
    lines = read(path).splitlines()
    if lines[0].split("\t")[:len(columns)] != columns:
        raise CannotRun(f"{path} does not begin with the columns {columns}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < len(columns):
            raise CannotRun(f"unparsed line in {path}: {line!r}")
        rows.append(fields)
    return rows


def unit_of(name):
    if found := re.match(r"(g_lane\[\d\]|u_clocking|u_regs|u_ingest|u_setup|u_merge)[._]", name):
        return found[1]
    if re.match(r"(clkbuf_|clk_balance_|clk_sram_leaf_|clk_core_tap|ref_clk_port)", name):
        return "clock tree"
    return "other"


# power by part, unit and master

def split_power(split, limits):
    rows = table(split / "instances.tsv", ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"])
    by_unit = defaultdict(lambda: defaultdict(float))
    by_master = defaultdict(lambda: defaultdict(float))
    copies = defaultdict(int)
    sram_power = {}
    for name, cell, group, internal, switching, leakage, total in rows:
        if group not in GROUP_PART:
            raise CannotRun(f"instance {name} has the group {group!r}")
        milliwatts = float(total) * 1e3
        part = "macros, Liberty" if cell in MASTERS else GROUP_PART[group]
        by_unit[unit_of(name)][part] += milliwatts
        if cell in MASTERS:
            copies[cell] += 1
            by_master[cell]["Liberty"] += milliwatts
            by_master[cell]["internal"] += float(internal) * 1e3
            sram_power[name] = milliwatts
    fixed = limits.get("power", {}).get("macro_mw", {})
    if set(fixed) - set(copies):
        raise CannotRun(f"the limits give fixed figures for {sorted(set(fixed) - set(copies))}, which the layout lacks")
    for name, cell, *_ in rows:
        if cell in fixed:
            by_unit[unit_of(name)]["macros, fixed"] += fixed[cell]
    for cell, milliwatts in fixed.items():
        by_master[cell]["fixed"] = milliwatts * copies[cell]
    return by_unit, by_master, copies, sram_power


def clock_pin_power(split):
    rows = table(split / "clock_pins.tsv", ["instance", "cell", "internal_w"])
    return {name: float(internal) * 1e3 for name, _cell, internal in rows}


def recorded_figures(report):
    figures = json.loads(read(report)).get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise CannotRun(f"{report} records no power_mw")
    return figures


# workload activity

def activity(folder):
    columns = read(folder / "columns.txt").split("\n")[:-1]
    simulation = read(folder / "sim.log")
    window = [re.search(rf"^FIGURE window_{edge}_ns (\S+)$", simulation, re.M) for edge in ("start", "end")]
    if None in window or not simulation.rstrip().endswith("BENCH PASS"):
        raise CannotRun(f"{folder / 'sim.log'} has no passing workload run with its window")
    window = [float(found[1]) for found in window]
    lines = []
    for line in read(folder / "power_activity.log").splitlines():
        fields = line.split()
        if len(fields) != len(columns):
            raise CannotRun(f"unparsed line in {folder / 'power_activity.log'}: {line!r}")
        lines.append([float(fields[0])] + [int(field) for field in fields[1:]])
    intervals = {"window": lambda time: window[0] < time <= window[1], "run": lambda time: True}
    return columns, lines, intervals, window


def shares(columns, lines, within):
    index = {column: position for position, column in enumerate(columns)}
    gates = [column.split()[1] for column in columns if column.startswith("gate_edges ")]
    srams = [column.split()[1] for column in columns if column.startswith("sram_edges ")]
    groups = [column for column in columns if column.startswith("changed ")]
    cycles, first, last = 0, None, None
    open_cycles = defaultdict(int)
    changed = defaultdict(int)
    previous = lines[0]
    for line in lines[1:]:
        if within(line[0]):
            cycles += 1
            if first is None:
                first, start = previous, line[0]
            last = line
            for gate in gates:
                open_cycles[gate] += line[index[f"gate_edges {gate}"]] > previous[index[f"gate_edges {gate}"]]
            for group in groups:
                changed[group] += line[index[group]]
        previous = line
    if not cycles:
        raise CannotRun("no core cycle in the interval")
    sram = {name: {what: (last[index[f"sram_{what} {name}"]] - first[index[f"sram_{what} {name}"]]) / cycles
                   for what in ("edges", "accesses")} for name in srams}
    registers = {}
    for group in groups:
        _, unit, gate, enable, bits = group.split()
        ticks = open_cycles[gate] if gate != "none" else cycles
        registers[(unit, gate, enable)] = {
            "bits": int(bits), "held": 1 - changed[group] / (int(bits) * cycles),
            "ticks": ticks / cycles, "held_ticking": 1 - changed[group] / (int(bits) * ticks) if ticks else 1.0}
    return cycles, start, last[0], sram, registers, {gate: open_cycles[gate] / cycles for gate in gates}


# register groups and clock leaves of the layout

def register_groups(path):
    group_of = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) != 6 or fields[1] != "kept":
            continue
        gate = re.match(r"behind the clock gate (\S+)\.u_icg$", fields[5])
        gate = gate[1] if gate else "none"
        unit = re.match(r"(g_lane\[\d\]|u_\w+)\.", fields[0])
        unit = unit[1] if unit else "top"
        if gate.startswith("g_lane."):
            gate = f"{unit}.u_lane.u_clock_gate"
        group_of[fields[2]] = (unit, gate, "enable" if re.search(r"\$_S?DFFC?E_", fields[2]) else "plain")
    if not group_of:
        raise CannotRun(f"no kept register in {path}")
    return group_of


def leaf_sinks(path):
    sinks = defaultdict(list)
    drivers = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", read(path), re.M | re.S):
        name = name.lstrip("\\")
        if name.startswith(("clkbuf_leaf_", "clk_sram_leaf_")):
            drivers[re.search(r"\.Y\((\S+?)\)", pins)[1]] = name
        elif clock := re.search(r"\.(?:CLK|clk)\((\S+?)\)", pins):
            sinks[clock[1]].append(name)
    return {leaf: sinks[net] for net, leaf in drivers.items()}


# tables

def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(text + [rule, ""])


def mw(value):
    return f"{value:.3f}"


def pct(value, digits=1):
    return f"{100 * value:.{digits}f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for option in ("--split", "--activity", "--report", "--registers", "--netlist", "--out"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    try:
        report, ok = budget(args)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as problem:
        print(f"power budget: cannot run, {problem}")
        return 2
    Path(args.out).write_text(report)
    print(report.split("\n\n")[-1] if not ok else f"power budget: tables written to {args.out}")
    return 0 if ok else 1


def budget(args):
    split, folder = Path(args.split), Path(args.activity)
    limits = tomllib.loads(read(ROOT / "signoff/edec.limits.toml"))
    by_unit, by_master, copies, sram_power = split_power(split, limits)
    clock_pins = clock_pin_power(split)
    figures = recorded_figures(args.report)
    columns, lines, intervals, window = activity(folder)
    measured = {name: shares(columns, lines, within) for name, within in intervals.items()}
    group_of = register_groups(args.registers)
    leaves = leaf_sinks(args.netlist)
    out = ["Generated by checks/power_budget.py from the power split (checks/power_split.tcl) and the",
           "workload run with the activity probe (checks/power_probe.py).", ""]

    # by part and unit
    total = sum(sum(parts.values()) for parts in by_unit.values())
    signoff_total = figures["power_mw"]
    difference = (total - signoff_total) / signoff_total
    rows = []
    # a level has the lanes that its split holds
    for unit in [unit for unit in UNITS if not unit.startswith("g_lane") or unit in by_unit]:
        parts = by_unit.get(unit, {})
        rows.append([unit] + [mw(parts.get(part, 0.0)) for part in PARTS] + [mw(sum(parts.values()))])
    rows.append(["total"] + [mw(sum(by_unit[unit].get(part, 0.0) for unit in by_unit)) for part in PARTS] + [mw(total)])
    out += ["Power by unit and part (mW)", "", rst_table(["unit"] + PARTS + ["total"], rows)]
    out += [f"The split's total is {total:.4f} mW against the run's recorded {signoff_total:.4f} mW, "
            f"a difference of {1e3 * (total - signoff_total):+.4f} uW ({100 * difference:+.4f}%).", ""]

    # by master
    rows = []
    for master in MASTERS:
        parts = by_master[master]
        clock = sum(clock_pins.get(name, 0.0) for name in sram_power
                    if master != "edec_pll" and name.endswith(".u_macro") and sram_master(name) == master)
        rows.append([master, copies[master], mw(parts["Liberty"]), mw(clock), mw(parts.get("fixed", 0.0)),
                     mw(parts["Liberty"] + parts.get("fixed", 0.0))])
    out += ["Macros by master (mW); clock pin is the Liberty energy charged on each clock edge", "",
            rst_table(["master", "copies", "Liberty", "clock pin", "macros, fixed", "total"], rows)]

    # SRAM shares
    cycles = {name: value[0] for name, value in measured.items()}
    out += [f"The window runs from {measured['window'][1]:.1f} ns to {measured['window'][2]:.1f} ns "
            f"({cycles['window']} core cycles), the bench's workload window in which every lane is busy "
            f"(FIGURE window_start_ns {window[0]} to window_end_ns {window[1]}). The run takes every core cycle "
            f"that the probe logged, from the first falling edge of the core clock at {measured['run'][1]:.1f} ns to "
            f"{measured['run'][2]:.1f} ns ({cycles['run']} cycles), the span of the activity that the power was computed with.", ""]
    rows = []
    for name in measured["run"][3]:
        row = [name, sram_master(name)]
        for interval in ("window", "run"):
            value = measured[interval][3][name]
            row += [pct(value["accesses"]), pct(value["edges"])]
        rows.append(row)
    out += ["SRAM accesses (ce high at a clock edge) and clock edges, as shares of core cycles", "",
            rst_table(["SRAM", "master", "access, window", "edges, window", "access, run", "edges, run"], rows)]

    # register holds
    rows = []
    for key, value in sorted(measured["run"][4].items()):
        window_value = measured["window"][4][key]
        rows.append([key[0], key[1], key[2], value["bits"], pct(window_value["held"], 2), pct(value["held"], 2),
                     pct(value["ticks"]), pct(value["held_ticking"], 2)])
    out += ["Register bits held (next value equal to the current one), as shares of bit-cycles", "",
            rst_table(["unit", "clock gate", "enable", "bits", "held, window", "held, run", "gate open, run",
                       "held while clocked, run"], rows)]

    # savings
    run = measured["run"]
    sram_saving = {}
    for name, milliwatts in sram_power.items():
        probe_name = name.removesuffix(".u_macro")
        if probe_name not in run[3]:
            continue
        value = run[3][probe_name]
        clock = clock_pins.get(name, 0.0)
        sram_saving[name] = clock * (1 - value["accesses"] / value["edges"]) if value["edges"] else 0.0

    register_saving = {"enable": 0.0, "plain": 0.0}
    register_clock = 0.0
    held_of = {}
    unmatched = 0
    for name, milliwatts in clock_pins.items():
        if name in sram_power:
            continue
        group = group_of.get(name)
        register_clock += milliwatts
        if not group or group[0] in ("u_regs", "u_clocking"):
            unmatched += not group
            continue
        held = run[4][group]["held_ticking"]
        held_of[name] = (held, group[2])
        register_saving[group[2]] += milliwatts * held

    # A leaf net is idle in a cycle only when every sink behind it is gated, so each leaf is
    # weighted by the gated share of its sinks, the best case of gates that follow the leaves.
    leaf_power = {row[0]: float(row[6]) * 1e3 for row in
                  table(split / "instances.tsv", ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"])
                  if row[0].startswith(("clkbuf_leaf_", "clk_sram_leaf_"))}
    leaf_saving = defaultdict(float)
    for leaf, sinks in leaves.items():
        gated = 0.0
        for name in sinks:
            if name in sram_saving:
                value = run[3][name.removesuffix(".u_macro")]
                gated += 1 - value["accesses"] / value["edges"] if value["edges"] else 0.0
            elif name in held_of and held_of[name][1] == "enable":
                gated += held_of[name][0]
        kind = "SRAM" if leaf.startswith("clk_sram_leaf_") else "register"
        leaf_saving[kind] += leaf_power.get(leaf, 0.0) * gated / len(sinks) if sinks else 0.0
    leaf_total = sum(leaf_power.values())

    parts = {part: sum(by_unit[unit].get(part, 0.0) for unit in by_unit) for part in PARTS}
    savings = {"macros, Liberty": sum(sram_saving.values()), "registers": register_saving["enable"],
               "clock network": sum(leaf_saving.values()), "logic": 0.0, "macros, fixed": 0.0}
    rows = [[part, mw(parts[part]), mw(savings[part]), mw(parts[part] - savings[part])] for part in
            ["macros, fixed", "macros, Liberty", "registers", "clock network", "logic"]]
    rows.append(["total", mw(total), mw(sum(savings.values())), mw(total - sum(savings.values()))])
    out += ["Budget by part (mW): R20 power split, the estimated saving of clock gating, and the result", "",
            rst_table(["part", "R20 power split", "saving", "budget"], rows)]
    out += [f"SRAM clock pins draw {mw(sum(clock_pins.get(name, 0.0) for name in sram_power))} mW, register clock pins "
            f"{mw(register_clock)} mW (registers of the layout not in the register record: {unmatched}), "
            f"the {len(leaf_power)} leaf buffers {mw(leaf_total)} mW, of which gating would save "
            f"{mw(leaf_saving['register'])} mW behind registers and {mw(leaf_saving['SRAM'])} mW behind SRAMs. Gating every held bit, plain ones too, "
            f"would save {mw(register_saving['enable'] + register_saving['plain'])} mW at the register clock pins.", ""]

    ok = abs(difference) <= TOLERANCE
    if not ok:
        out += [f"power budget: FAIL, the split's total {total:.3f} mW differs from the recorded {signoff_total:.3f} mW "
                f"by {100 * difference:+.3f}%, more than {100 * TOLERANCE:g}%"]
    return "\n".join(out), ok


def sram_master(name):
    wrapper = name.removesuffix(".u_macro").split(".")[-1]
    return {"u_tree": "fakeram7_256x34", "u_rows": "fakeram7_256x34", "u_table": "fakeram7_2048x39",
            "u_memory": "fakeram_256x64", "u_palette": "fakeram_256x64"}[wrapper]


if __name__ == "__main__":
    sys.exit(main())
