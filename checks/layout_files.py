"""Readers for the parts of LEF and DEF that the project's layout checks need."""
import gzip
import re

ROTATED = {"E", "W", "FE", "FW"}


def macro_sizes(lef_paths):
    """{macro name: (width, height, class)} in microns, from the SIZE and CLASS lines of each MACRO."""
    sizes = {}
    kind = {}
    for path in lef_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            name = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    kind[name] = "CORE"
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    kind[name] = words[1].rstrip(";")
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")), kind[name])
    if not sizes:
        raise ValueError("no MACRO with a SIZE in the LEF files given")
    return sizes


def statements(stream):
    """DEF statements, each a list of tokens up to its ';'."""
    tokens = []
    for line in stream:
        if line.lstrip().startswith("#"):
            continue
        if line.split()[:1] == ["END"]:
            if tokens:
                yield tokens
                tokens = []
            yield line.split()
            continue
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith("("):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


class Def:
    """Units, die, components and the routed wires of signal nets."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.components = []   # (name, master, status, x, y, orient) in DEF units
        self.wires = []        # (net, layer, x1, y1, x2, y2) in DEF units; a via is a point
        self.nets = 0
        section = None
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            for words in statements(stream):
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.units = int(words[3])
                    elif head == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif head in ("COMPONENTS", "NETS"):
                        section = head
                    elif head == "SPECIALNETS":
                        section = "SPECIALNETS"
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS" and head == "-":
                    self._component(words)
                elif section == "NETS" and head == "-":
                    self.nets += 1
                    self._net(words)
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")

    def _component(self, words):
        name, master = words[1], words[2]
        for index, word in enumerate(words[:-5]):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                self.components.append((name, master, word, x, y, orient))
                return
        self.components.append((name, master, "UNPLACED", None, None, None))

    def _net(self, words):
        name = words[1]
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer is not None:
                end = words.index(")", index)
                point = words[index + 1:end]
                if len(point) >= 2:
                    x = last[0] if point[0] == "*" else int(point[0])
                    y = last[1] if point[1] == "*" else int(point[1])
                    if last is not None:
                        self.wires.append((name, layer, last[0], last[1], x, y))
                    last = (x, y)
                index = end + 1
                continue
            if word == "RECT" and layer is not None and last is not None:
                end = words.index(")", index)
                offsets = [int(value) for value in words[index + 2:end]]
                self.wires.append((name, layer, last[0] + offsets[0], last[1] + offsets[1],
                                   last[0] + offsets[2], last[1] + offsets[3]))
                index = end + 1
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHAPE", "PROPERTY"):
                if words[index + 1] == "SHAPE":
                    index += 3
                    continue
                if words[index + 1] == "USE" and words[index + 2] in ("POWER", "GROUND"):
                    return
                index += 3
                continue
            if layer is not None and last is not None and re.fullmatch(r"[A-Za-z_]\w*", word) and word not in ("MASK",):
                # a via at the last point
                self.wires.append((name, layer, last[0], last[1], last[0], last[1]))
            index += 1

    def box_of(self, component, sizes):
        """Placed outline (x1, y1, x2, y2) in DEF units."""
        name, master, status, x, y, orient = component
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        width, height = sizes[master][:2]
        if orient in ROTATED:
            width, height = height, width
        return (x, y, x + round(width * self.units), y + round(height * self.units))


def macro_pins(lef_paths):
    """{macro name: (class, {pin: (direction, use)})} from the MACRO, CLASS and PIN blocks of each LEF."""
    macros = {}
    for path in lef_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            name = pin = None
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    macros[name] = ["CORE", {}]
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
                elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                    macros[name][0] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[name][1][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    macros[name][1][pin][0] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    macros[name][1][pin][1] = words[1]
    if not macros:
        raise ValueError("no MACRO in the LEF files given")
    return {name: (kind, {pin: tuple(value) for pin, value in pins.items()}) for name, (kind, pins) in macros.items()}


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def def_connections(path):
    """Components {name: master} and nets {name: [(component or 'PIN', pin)]} of a DEF, without its wires."""
    components = {}
    nets = {}
    section = None
    net = None
    wired = False
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2:
                    components[words[1]] = words[2]
                continue
            if words[0] == "-" and len(words) > 1:
                net, wired = words[1], False
                nets[net] = []
            if net is None:
                continue
            if not wired:
                text = line.split(" + ", 1)[0] if " + " in line else line
                if text.lstrip().startswith("+"):
                    text = ""
                nets[net].extend(CONNECTION.findall(text))
                wired = " + " in line or line.lstrip().startswith("+")
            if line.rstrip().endswith(";"):
                net = None
    if not components:
        raise ValueError(f"{path}: no COMPONENTS")
    return components, nets


def clock_network(components, nets, pins, roots):
    """Components on the clock network: from the root pins ((component or 'PIN', pin) pairs) down to the clock
    pins of registers and macros. A clock gate (ICG*) passes its clock on; any other cell with a clock pin, a
    block or a cell reached on a data pin of a register ends the walk."""
    loads_of = {}
    net_of = {}
    for name, connections in nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = name
    seen_nets = set()
    cells = set()
    queue = [net_of[root] for root in roots if root in net_of]
    if not queue:
        raise ValueError("no clock root is connected in the DEF")
    while queue:
        net = queue.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for component, pin in nets[net]:
            if component == "PIN" or component not in components:
                continue
            master = components[component]
            kind, terms = pins.get(master, (None, {}))
            if kind is None:
                raise ValueError(f"no LEF for {master} ({component})")
            direction, use = terms.get(pin, ("INPUT", "SIGNAL"))
            if direction != "INPUT" or kind.startswith("BLOCK"):
                continue
            gate = master.startswith("ICG")
            if gate and pin != "CLK":
                continue
            if not gate and any(term_use == "CLOCK" for _, term_use in terms.values()):
                continue
            cells.add(component)
            for term, (term_direction, _) in terms.items():
                if term_direction == "OUTPUT" and (component, term) in net_of:
                    queue.append(net_of[(component, term)])
    return cells
