#!/usr/bin/env python3
"""Floorplan and scan check of a placed edec DEF against the flow's settings."""
import argparse
import glob
import os
import re
import sys

LAYERS = ["M%d" % level for level in range(1, 10)]
ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def read_settings(path):
    settings = {}
    for line in open(path):
        # a level's settings start from another file's and set their own values after it
        included = re.match(r"\s*source\s+(\S+)\s*$", line)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            inner = value[1:-1]
            words = inner.split()
            try:
                settings[match.group(1)] = [float(word) for word in words]
            except ValueError:
                settings[match.group(1)] = inner if len(words) == 1 or "[" in inner or "(" in inner else words
        else:
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    macros = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "blockages": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "xy": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(3))
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "special": "+ SPECIAL" in match.group(3),
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            # a routed DEF follows the connections with wires, whose points look alike
            connections = match.group(2).split("+", 1)[0]
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1)
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)([^+N]*(?:\+\s*SHAPE\s+\S+\s*)?(?:\([^)]*\)\s*)+)", match.group(2)):
            coords = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest)
            xs, ys = [], []
            for x, y in coords:
                xs.append(int(x) if x != "*" else xs[-1])
                ys.append(int(y) if y != "*" else ys[-1])
            # special wires end flush with their points; the width spreads across the path
            half = int(width) / 2
            across_x = half if min(xs) == max(xs) else 0
            across_y = half if min(ys) == max(ys) else 0
            design["special"].append((net, layer, (min(xs) - across_x) / units, (min(ys) - across_y) / units,
                                      (max(xs) + across_x) / units, (max(ys) + across_y) / units))
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", match.group(2)):
            design["special"].append((net, layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for kind, x1, y1, x2, y2 in re.findall(r"-\s+(LAYER \S+|PLACEMENT)[^(]*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)",
                                           section.group(1) if section else ""):
        design["blockages"].append((kind, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return design


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, name, detail):
        (self.passes if condition else self.failures).append("%s: %s" % (name, detail))


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def unescape(name):
    return name.replace("\\", "")


def check_design(design, macros, settings, check):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    aspect = height / width
    check.expect(settings["aspect_min"] - 1e-3 <= aspect <= settings["aspect_max"] + 1e-3, "outline",
                 "%.3f x %.3f um, aspect %.3f" % (width, height, aspect))

    # utilization: cells, taps and macros over the core, without the fill of a finished layout
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in components.values()
               if not c["master"].startswith("FILLER"))
    utilization = area / (width * height)
    low, high = settings["utilization"] - 0.05, settings["utilization"] + 0.12
    check.expect(low <= utilization <= high, "utilization", "%.1f%% placed (floorplan aim %.0f%%, window %.0f%% to %.0f%%)"
                 % (100 * utilization, 100 * settings["utilization"], 100 * low, 100 * high))

    unplaced = [name for name, c in components.items() if c["xy"] is None]
    check.expect(not unplaced, "placed", "%d components unplaced%s" % (len(unplaced), (", such as " + unplaced[0]) if unplaced else ""))

    # PLL and keep-out
    plls = [name for name, c in components.items() if c["master"] == "edec_pll"]
    check.expect(len(plls) == 1, "pll", "%d PLL instances" % len(plls))
    if len(plls) != 1:
        return
    pll = components[plls[0]]
    pll_box = box_of(pll, macros)
    check.expect(abs(pll["xy"][0] - settings["pll_x"]) < 0.01 and abs(pll["xy"][1] - settings["pll_y"]) < 0.01,
                 "pll", "%s at (%.3f, %.3f) %s" % (unescape(plls[0]), pll["xy"][0], pll["xy"][1], pll["orient"]))
    margin = settings["pll_keepout"]
    keepout = (pll_box[0] - margin, pll_box[1] - margin, pll_box[2] + margin, pll_box[3] + margin)
    intruders = [name for name, c in components.items()
                 if c["xy"] is not None and macros[c["master"]]["class"] != "BLOCK" and overlaps(box_of(c, macros), keepout)]
    check.expect(not intruders, "keep-out", "%d standard cells within %.0f um of the PLL%s"
                 % (len(intruders), margin, (", such as " + unescape(intruders[0])) if intruders else ""))
    placement_blocked = any(kind == "PLACEMENT" and x1 <= max(keepout[0], die[0]) + 0.01 and y1 <= max(keepout[1], die[1]) + 0.01
                            and x2 >= pll_box[2] + margin - 0.06 and y2 >= pll_box[3] + margin - 0.3
                            for kind, x1, y1, x2, y2 in design["blockages"])
    check.expect(placement_blocked, "keep-out", "placement blockage over the PLL and its keep-out")
    routed_over = {kind.split()[1] for kind, x1, y1, x2, y2 in design["blockages"]
                   if kind.startswith("LAYER") and x1 <= pll_box[0] and y1 <= pll_box[1] and x2 >= pll_box[2] and y2 >= pll_box[3]}
    missing = [layer for layer in LAYERS[:7] if layer not in routed_over]
    check.expect(not missing, "keep-out", "routing blockage M1 to M7 over the PLL%s" % ((", missing " + " ".join(missing)) if missing else ""))

    # supplies: VDDPLL only over the PLL and its keep-out, digital VDD straps stop short of it
    stray = [s for s in design["special"] if s[0] == "VDDPLL" and not (s[2] >= keepout[0] - 0.01 and s[3] >= keepout[1] - 0.01
                                                                    and s[4] <= keepout[2] + 0.01 and s[5] <= keepout[3] + 0.01)]
    check.expect(not stray, "supply", "VDDPLL straps outside the PLL region: %d" % len(stray))
    vddpll_layers = {s[1] for s in design["special"] if s[0] == "VDDPLL"}
    check.expect({"M8", "M9"} <= vddpll_layers, "supply", "VDDPLL straps on %s" % " ".join(sorted(vddpll_layers)))
    inner = (pll_box[0], pll_box[1], pll_box[2] + margin - 0.01, pll_box[3] + margin - 0.01)
    digital = [s for s in design["special"] if s[0] == "VDD" and overlaps(s[2:], inner)]
    check.expect(not digital, "supply", "digital VDD shapes over the PLL region: %d" % len(digital))
    top = settings["supply_top"]
    high_supply = [s for s in design["special"] if LAYERS.index(s[1]) > LAYERS.index(top)]
    check.expect(not high_supply, "layers", "supply shapes above %s: %d" % (top, len(high_supply)))

    # routing layers: signals M1 to M7 and power on M8 and M9 above them
    low_layer, high_layer = settings["signal_layers"].split("-")
    check.expect(LAYERS.index(high_layer) <= LAYERS.index("M7"), "layers", "signal layers %s" % settings["signal_layers"])
    upper = {s[1] for s in design["special"] if s[1] in ("M8", "M9")}
    check.expect(upper == {"M8", "M9"}, "layers", "supply straps on %s" % " ".join(sorted(upper)))
    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["special"] and pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(high_layer)]
    check.expect(not high_pins, "layers", "signal pins above %s: %d" % (high_layer, len(high_pins)))

    # pins by side
    def side_of(pin):
        x, y = pin["xy"]
        if abs(y - die[3]) < 0.5:
            return "north", x
        if abs(y - die[1]) < 0.5:
            return "south", x
        if abs(x - die[2]) < 0.5:
            return "east", y
        if abs(x - die[0]) < 0.5:
            return "west", y
        return "inside", 0

    west_low, west_high = settings["west_pin_span"]
    north_low = width * (1 - settings["north_pin_share"]) / 2
    north_high = width * (1 + settings["north_pin_share"]) / 2
    rules = [
        ("cs_", "north", north_low, north_high),
        ("smp_", "east", height * settings["east_pin_from_share"], height),
        ("reg_", "west", west_low, west_high),
        ("scan_in", "south", keepout[2], width),
        ("scan_out", "south", keepout[2], width),
    ]
    for name in ("ref_clk", "clk_core_out", "rst_n", "scan_clk", "test_mode", "scan_en"):
        rules.append((name, "west", west_low, west_high))
    for prefix, side, low, high in rules:
        members = [(name, pin) for name, pin in design["pins"].items() if name.startswith(prefix) and not pin["special"]]
        wrong = [name for name, pin in members if pin["xy"] is None or side_of(pin)[0] != side
                 or not low - 0.01 <= side_of(pin)[1] <= high + 0.01]
        check.expect(members and not wrong, "pins", "%s* on the %s edge from %.1f to %.1f um: %d pins, %d elsewhere%s"
                     % (prefix, side, low, high, len(members), len(wrong), (", such as " + wrong[0]) if wrong else ""))

    # macros: tables on the south edge, pairs back to back from table_pair_x, small macros pins toward the logic
    lane_pattern = re.compile(settings["lane_pattern"])

    def lane_of(name):
        match = lane_pattern.search(unescape(name))
        return int(match.group(1)) if match else -1

    tables = {lane_of(name): (name, c) for name, c in components.items() if c["master"] == "fakeram7_2048x39"}
    lanes = len(tables)
    check.expect(sorted(tables) == list(range(lanes)) and lanes in (3, 4), "macros",
                 "%d table macros, lanes %s" % (lanes, " ".join(str(lane) for lane in sorted(tables))))
    # even lanes pair with the next one (R0 and MY), a lane left over at the east stands alone MY
    table_orient = {lane: "N" if lane % 2 == 0 and lane + 1 < lanes else "FN" for lane in tables}
    for lane, (name, component) in sorted(tables.items()):
        check.expect(component["orient"] == table_orient[lane] and component["xy"][1] < 0.01 and component["status"] == "FIXED",
                     "macros", "table of lane %d at (%.3f, %.3f) %s, %s" % (lane, component["xy"][0], component["xy"][1],
                                                                        component["orient"], component["status"]))
    if 0 in tables and 1 in tables:
        first = tables[0][1]
        check.expect(abs(first["xy"][0] - settings["table_pair_x"]) < 0.06, "macros",
                     "lane 0 table starts at x = %.3f um" % first["xy"][0])
        gap = tables[1][1]["xy"][0] - box_of(first, macros)[2]
        check.expect(settings["table_gap"] - 0.06 <= gap <= settings["table_gap"] + 0.06, "macros",
                     "lanes 0 and 1 tables back to back, %.3f um apart" % gap)
    for name, component in sorted(components.items()):
        if component["master"] not in ("fakeram7_256x34", "fakeram_256x64"):
            continue
        lane = lane_of(name)
        if lane < 0:
            box = box_of(component, macros)
            check.expect(box[0] > width / 2 and box[1] > height / 2 and component["orient"] == "FN", "macros",
                         "palette %s at (%.3f, %.3f) %s" % (unescape(name), box[0], box[1], component["orient"]))
        else:
            # a lane's small macros face its logic, so they mirror its table
            want = "FN" if table_orient.get(lane) == "N" else "N"
            check.expect(component["orient"] == want and component["status"] == "FIXED", "macros",
                         "%s of lane %d %s" % (unescape(name), lane, component["orient"]))
    blocks = [(name, box_of(c, macros)) for name, c in components.items() if macros[c["master"]]["class"] == "BLOCK"]
    clashes = [(a[0], b[0]) for i, a in enumerate(blocks) for b in blocks[i + 1:] if overlaps(a[1], b[1])]
    outside = [name for name, box in blocks if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6]
    check.expect(not clashes and not outside, "macros", "%d macros, %d overlaps, %d outside the die" % (len(blocks), len(clashes), len(outside)))

    # SRAMs on the grid where rows meet their pins' M4 tracks, and apart from each other
    grid = settings["macro_grid_y"]
    srams = [(name, box) for name, box in blocks if components[name]["master"].startswith("fakeram")]
    off_grid = [name for name, box in srams if abs(box[1] / grid - round(box[1] / grid)) > 1e-4]
    check.expect(not off_grid, "macros", "SRAMs off the %.2f um grid in y: %d%s" % (grid, len(off_grid),
                 (", such as " + unescape(off_grid[0])) if off_grid else ""))
    least = settings["table_gap"] - 0.06

    def apart(a, b):
        dx = max(a[0] - b[2], b[0] - a[2], 0.0)
        dy = max(a[1] - b[3], b[1] - a[3], 0.0)
        return max(dx, dy)
    close = [(a[0], b[0], apart(a[1], b[1])) for i, a in enumerate(srams) for b in srams[i + 1:] if apart(a[1], b[1]) < least]
    check.expect(not close, "macros", "SRAMs closer than %.2f um: %d%s" % (least, len(close),
                 (", such as %s and %s, %.3f um" % (unescape(close[0][0]), unescape(close[0][1]), close[0][2])) if close else ""))

    # north and south pins clear of the M5 straps, which reach the die edge with their via stacks
    straps = [s for s in design["special"] if s[0] in ("VDD", "VSS") and s[1] == "M5" and s[5] - s[3] > s[4] - s[2]]
    clearance = settings["pin_strap_clearance"] / 2
    on_straps = [name for name, pin in design["pins"].items()
                 if not pin["special"] and pin["xy"] and pin["layer"] == "M5"
                 and (abs(pin["xy"][1] - die[3]) < 0.5 or abs(pin["xy"][1] - die[1]) < 0.5)
                 and any(s[2] - clearance <= pin["xy"][0] <= s[4] + clearance and s[3] - 0.5 <= pin["xy"][1] <= s[5] + 0.5 for s in straps)]
    check.expect(straps and not on_straps, "pins", "%d M5 straps, %d north or south pins within %.2f um of one%s"
                 % (len(straps), len(on_straps), clearance, (", such as " + on_straps[0]) if on_straps else ""))

    check_chains(design, macros, settings, check)


def check_chains(design, macros, settings, check):
    components = design["components"]
    driver_of = {}
    loads_of = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            if component == "PIN":
                continue
            direction = macros[components[component]["master"]]["pins"].get(pin, "INPUT") if component in components else "INPUT"
            if direction == "OUTPUT":
                driver_of[net] = (component, pin)
            loads_of.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            net_of[(component, pin)] = net
    port_net = {pin: data["net"] for pin, data in design["pins"].items()}

    def clock_domain(component, depth=0):
        net = net_of.get((component, "CLK"))
        while net and depth < 12:
            members = design["nets"][net]
            if any(c == "PIN" and p == "ref_clk" for c, p in members):
                return "reference"
            if net not in driver_of:
                return "unknown"
            source, pin = driver_of[net]
            master = components[source]["master"]
            if master == "edec_pll":
                return "core"
            if master.startswith("AO22"):
                for branch in ("B1", "A1"):
                    found = clock_domain_net(net_of.get((source, branch)), depth + 1)
                    if found in ("reference", "core"):
                        return found
                return "unknown"
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
            depth += 1
        return "unknown"

    def clock_domain_net(net, depth):
        if not net:
            return "unknown"
        members = design["nets"][net]
        if any(c == "PIN" and p == "ref_clk" for c, p in members):
            return "reference"
        if net in driver_of and components[driver_of[net][0]]["master"] == "edec_pll":
            return "core"
        return "unknown"

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}

    def follow(net, depth=0):
        """Scan loads and scan outputs of a net, through the buffers that repair put in."""
        loads, ends = [], [p for c, p in design["nets"].get(net, []) if c == "PIN" and p.startswith("scan_out")]
        for component, pin in loads_of.get(net, []):
            master = components[component]["master"]
            if (pin == "SI" and component in scan_flops) or (pin == "D" and master.startswith("DLL")):
                loads.append((component, pin))
            elif depth < 16 and re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                more_loads, more_ends = follow(net_of.get((component, "Y")), depth + 1)
                loads += more_loads
                ends += more_ends
        return loads, ends

    plain_flops = [name for name, c in components.items() if re.match(r"DFFH?QN?x", c["master"])]
    check.expect(not plain_flops, "scan", "flops without scan: %d%s" % (len(plain_flops), (", such as " + unescape(plain_flops[0])) if plain_flops else ""))
    sync_pattern = re.compile(settings["synchronizer_pattern"])
    chains = []
    seen = set()
    problems = []
    for index in range(int(settings["scan_chains"])):
        net = port_net.get("scan_in[%d]" % index)
        length = 0
        previous_domain = None
        latch_pending = False
        last = None
        steps = 0
        while net and steps < 100000:
            steps += 1
            loads, ends = follow(net)
            if len(loads) > 1:
                problems.append("chain %d forks at net %s" % (index, net))
                break
            if not loads:
                if not ends:
                    problems.append("chain %d stops at net %s" % (index, net))
                break
            component, pin = loads[0]
            if pin == "D":
                if last and sync_pattern.search(unescape(last)):
                    problems.append("chain %d feeds the lockup latch %s from the synchronizer flop %s"
                                    % (index, unescape(component), unescape(last)))
                latch_pending = True
                net = net_of.get((component, "Q"))
                continue
            if component in seen:
                problems.append("chain %d passes %s twice" % (index, unescape(component)))
                break
            seen.add(component)
            domain = clock_domain(component)
            if previous_domain and domain != previous_domain and not latch_pending:
                problems.append("chain %d passes from the %s clock to the %s clock at %s without a lockup latch"
                                % (index, previous_domain, domain, unescape(component)))
            previous_domain = domain
            latch_pending = False
            length += 1
            last = component
            net = net_of.get((component, "QN"))
        if last and sync_pattern.search(unescape(last)):
            problems.append("chain %d ends on a synchronizer flop %s" % (index, unescape(last)))
        chains.append(length)
    check.expect(not problems, "scan", "%d chain faults%s" % (len(problems), (": " + problems[0]) if problems else ""))
    missing = len(scan_flops - seen)
    check.expect(missing == 0, "scan", "%d scan flops, %d on no chain" % (len(scan_flops), missing))
    longest, shortest = max(chains or [0]), min(chains or [0])
    balanced = longest > 0 and (longest - shortest) / longest <= settings["scan_balance"]
    check.expect(len(chains) == int(settings["scan_chains"]) and balanced, "scan",
                 "%d chains of %d to %d flops (within %.0f%%)" % (len(chains), shortest, longest, 100 * settings["scan_balance"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram7_256x34", "fakeram7_2048x39", "fakeram_256x64")]
    lefs += args.lef
    check = Check()
    try:
        check_design(read_def(args.def_file), read_lefs(lefs), read_settings(args.settings), check)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        check.failures.append("run: %s: %s" % (type(error).__name__, error))
    lines = ["PASS " + line for line in check.passes] + ["FAIL " + line for line in check.failures]
    lines.append("floorplan check: %d passed, %d failed" % (len(check.passes), len(check.failures)))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
