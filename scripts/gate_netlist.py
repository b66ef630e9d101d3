"""Reading of a flat gate-level netlist, its Liberty pin directions and a sign-off run's activity."""

import collections
import csv
import gzip
import os
import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TAP_|PHY_EDGE)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=]|\S")
LIBERTY_LINE = re.compile(r'^\s*(cell|pin|bus|direction|is_macro_cell|memory)\s*[:(]\s*"?([^")\s;]*)')
ROUTE_STEP = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+|\*) (-?\d+|\*) [^)]*\) \( (-?\d+|\*) (-?\d+|\*)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Net:
    __slots__ = ("name", "driver", "loads")

    def __init__(self, name):
        self.name = name
        self.driver = None
        self.loads = []


class Netlist:
    """One flat module: its ports, its cells and the nets between them.

    A pin is a pair (instance, pin name), and a port is a pair ("", port name). Bus pins and ports are
    kept bit by bit, as in_data[3].
    """

    def __init__(self, directions):
        self.directions = directions
        self.module = ""
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.nets = {}
        self.port_nets = {}

    def driven_net(self, instance, pin):
        return self.pins[instance][pin] if instance else self.port_nets[pin]

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = Net(name)
        return self.nets[name]

    def output_nets(self, instance):
        return [net for (pin, net) in self.pins[instance].items() if self.direction(instance, pin) == "output"]

    def input_pins(self, instance):
        return [(pin, net) for (pin, net) in self.pins[instance].items() if self.direction(instance, pin) == "input"]

    def direction(self, instance, pin):
        return self.directions[self.cells[instance]].get(re.sub(r"\[\d+\]$", "", pin), "")


def _statements(text, path):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S))
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise NetlistError(f"{path}: statement without ';' before endmodule")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"{path}: text after the last statement, the file may be cut short")


def _range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        if tokens[position + 2] != ":" or tokens[position + 4] != "]":
            raise NetlistError(f"bad range in {' '.join(tokens[:8])}")
        return (high, low), position + 5
    return None, position


def _expression(tokens, position, widths):
    """Net names of one connection, most significant bit first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = _expression(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        size = int(token.split("'")[0])
        return [None] * size, position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == "]":
            return [f"{name}[{index}]"], position + 3
        return _bits(name, (int(index), int(tokens[position + 3]))), position + 5
    if name in widths:
        return _bits(name, widths[name]), position
    return [name], position


def read_netlist(path, directions):
    """Read a flat netlist. directions maps cell -> {pin: direction}, as read_liberty gives."""
    if not os.path.exists(path):
        raise NetlistError(f"no netlist {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    netlist = Netlist(directions)
    widths = {}
    aliases = {}
    ended = False
    for tokens in _statements(text, path):
        try:
            ended = _statement(netlist, tokens, widths, aliases, path) or ended
        except IndexError as error:
            raise NetlistError(f"{path}: cannot read the statement {' '.join(tokens[:8])}") from error
    if not netlist.module or not ended:
        raise NetlistError(f"{path}: no complete module, the file may be cut short")

    for target in aliases:
        if target in netlist.nets:
            raise NetlistError(f"{path}: {target} is assigned and also connected to a cell")
    for port, direction in netlist.ports.items():
        net = netlist.net(aliases.get(port, port))
        netlist.port_nets[port] = net.name
        if direction == "input":
            net.driver = ("", port)
        else:
            net.loads.append(("", port))
    return netlist


def _bits(name, bits):
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def _statement(netlist, tokens, widths, aliases, path):
    """Take one statement into the netlist, and tell whether it ends the module."""
    if not tokens:
        return False
    keyword = tokens[0]
    if keyword == "module":
        if netlist.module:
            raise NetlistError(f"{path}: more than one module, the netlist must be flat")
        netlist.module = plain(tokens[1])
    elif keyword == "endmodule":
        return True
    elif keyword in ("input", "output", "inout", "wire"):
        bits, position = _range(tokens, 1)
        for name in tokens[position:]:
            if name == ",":
                continue
            name = plain(name)
            if bits:
                widths[name] = bits
            if keyword != "wire":
                for port in _bits(name, bits) if bits else [name]:
                    netlist.ports[port] = keyword
    elif keyword == "assign":
        equals = tokens.index("=") if "=" in tokens else -1
        if equals < 2:
            raise NetlistError(f"{path}: cannot read {' '.join(tokens[:8])}")
        target, end = _expression(tokens, 1, widths)
        source, last = _expression(tokens, equals + 1, widths)
        if end != equals or last != len(tokens) or len(target) != len(source):
            raise NetlistError(f"{path}: cannot read {' '.join(tokens[:8])}")
        aliases.update(zip(target, source))
    else:
        _instance(netlist, tokens, widths, path)
    return False


def _instance(netlist, tokens, widths, path):
    cell, name = tokens[0], plain(tokens[1])
    if tokens[2] != "(":
        raise NetlistError(f"{path}: cannot read the statement {' '.join(tokens[:6])}")
    if cell not in netlist.directions:
        raise NetlistError(f"{path}: cell {cell} of {name} is in no Liberty file given")
    known = netlist.directions[cell]
    netlist.cells[name] = cell
    pins = netlist.pins[name] = {}
    position = 3
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError(f"{path}: {name} has a connection by position, which is not read")
        pin = tokens[position + 1]
        bits, position = _expression(tokens, position + 3, widths)
        if tokens[position] != ")":
            raise NetlistError(f"{path}: cannot read pin {pin} of {name}")
        position += 1
        if pin not in known:
            raise NetlistError(f"{path}: pin {pin} of {name} is not a pin of {cell}")
        direction = known[pin]
        names = [pin] if len(bits) == 1 and not pin_is_bus(known, pin) else \
            [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
        for pin_name, net_name in zip(names, bits):
            if net_name is None:
                continue
            pins[pin_name] = net_name
            net = netlist.net(net_name)
            if direction == "output":
                if net.driver is not None:
                    raise NetlistError(f"{path}: net {net_name} has two drivers")
                net.driver = (name, pin_name)
            elif direction == "input":
                net.loads.append((name, pin_name))
            else:
                raise NetlistError(f"{path}: pin {pin} of {cell} has direction '{direction}'")


def pin_is_bus(known, pin):
    return known.get(pin + "[]") == "bus"


def liberty_files(run):
    """The Liberty list of a sign-off power run, from its power/power.tcl."""
    script = os.path.join(run, "power", "power.tcl")
    if not os.path.exists(script):
        raise NetlistError(f"no {script}, so no Liberty list")
    for line in open(script):
        if line.startswith("set ::so::libs "):
            return re.findall(r'"([^"]+)"', line)
    raise NetlistError(f"{script} sets no ::so::libs")


def read_liberty(paths):
    """Pin directions of every cell: {cell: {pin: direction}}; a bus is also listed as NAME[] = bus.

    A macro or hardened block (a memory group or is_macro_cell) also has the key "" set to "macro".
    """
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                key, value = match.groups()
                if key == "cell":
                    cell = value
                    pin = None
                    cells.setdefault(cell, {})
                elif key in ("pin", "bus") and cell:
                    pin = value
                    if key == "bus":
                        cells[cell][pin + "[]"] = "bus"
                elif key == "direction" and cell and pin:
                    cells[cell].setdefault(pin, value)
                elif key in ("memory", "is_macro_cell") and cell and value != "false":
                    cells[cell][""] = "macro"
    if not cells:
        raise NetlistError("no cell in the Liberty files given")
    return cells


def read_activity(path):
    """Toggles per second and probability of each pin, keyed (instance, pin); ports have instance ''."""
    if not os.path.exists(path):
        raise NetlistError(f"no activity file {path}")
    activity = {}
    for line in open(path):
        if not line.startswith("set "):
            continue
        match = ACTIVITY_LINE.match(line.rstrip("\n"))
        if not match:
            raise NetlistError(f"{path}: cannot read {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        instance, _, pin = name.rpartition(".")
        activity[(instance, pin)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise NetlistError(f"{path}: no activity")
    return activity


def read_instance_power(run):
    """{instance: (cell, internal, switching, leakage, total)} in W, from the run's power/instances.tsv."""
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.exists(path):
        raise NetlistError(f"no {path}")
    power = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                          float(row["leakage_w"]), float(row["total_w"]))
            except (KeyError, TypeError, ValueError) as error:
                raise NetlistError(f"{path}: cannot read the row {row}") from error
    if not power:
        raise NetlistError(f"{path}: no instances")
    return power


def read_clock_groups(run):
    """The register and clock cell groups and the clocks that the run's power/clocks.log lists."""
    path = os.path.join(run, "power", "clocks.log")
    if not os.path.exists(path):
        raise NetlistError(f"no {path}")
    groups = collections.defaultdict(set)
    clocks = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[1]].add(words[2])
        elif len(words) == 4 and words[0] == "CLOCK":
            clocks[words[1]] = (float(words[2]), int(words[3]))
    if "SCRIPT FINISHED" not in open(path).read() or not groups["sequential"] or not clocks:
        raise NetlistError(f"{path}: the run did not finish or listed no group")
    return groups, clocks


def attribute(netlist, placed, pin_unit):
    """Shares of units for every cell that placed (instance -> unit) leaves out.

    Such a cell is shared equally among the pins that its outputs drive. A pin of a placed cell or a port
    counts for pin_unit(instance, pin), and a pin of another such cell passes on that cell's own shares.
    """
    shares = {}
    for start in netlist.cells:
        if start in placed or start in shares:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in shares:
                continue
            loads = [load for net in netlist.output_nets(instance) for load in netlist.nets[net].loads]
            if not expanded:
                visiting.add(instance)
                stack.append((instance, True))
                for load, _ in loads:
                    if load and load not in placed and load not in shares:
                        if load in visiting:
                            raise NetlistError(f"a loop of cells through {load} and {instance}")
                        stack.append((load, False))
                continue
            visiting.discard(instance)
            total = collections.Counter()
            for load, pin in loads:
                if not load or load in placed:
                    total[pin_unit(load, pin)] += 1.0
                else:
                    for unit, share in shares[load].items():
                        total[unit] += share
            count = len(loads)
            shares[instance] = {unit: share / count for unit, share in total.items()} if count else {}
    return shares


ADDED_NAMES = [
    (r"^clkbuf_delay_", "clock tree delay buffers"),
    (r"^(clkbuf_|clkload\d)", "clock tree buffers"),
    (r"^hold\d+$", "hold cells"),
    (r"^(load_slew|rebuffer|wire|max_length|input|output|split|fanout|max_cap|port_buffer_)\d+$", "repair buffers"),
    (r"^remap\d+$", "restructured logic"),
    (r"^scan_lockup_\d+$", "scan lockup latches"),
    (r"^reset_(south|north)_", "reset distribution buffers"),
]
REVISION_CELL = re.compile(r"^u_apb\.u_metal_revision\.u_(tie_high|tie_low|bit[0-7])$")
RTL_PATH = re.compile(r"^([a-z][a-z0-9_]*(\[\d+\])?\.)*u_([a-z0-9_]*[a-z]|[a-z0-9_]*_\d)$")


def cell_origin(name, cell):
    """('physical' | 'synthesized' | 'added', class) of a cell by the names that synthesis and the flow give."""
    if PHYSICAL.match(name) or PHYSICAL.match(cell):
        return "physical", ""
    if re.match(r"^_\d+_$", name):
        return "synthesized", ""
    if REVISION_CELL.match(name):
        return "synthesized", ""
    if cell.startswith("TIE"):
        return "added", "tie cells"
    for pattern, kind in ADDED_NAMES:
        if re.match(pattern, name):
            return "added", kind
    if re.search(r"\$_[A-Z0-9_]+_$", name) or RTL_PATH.match(name):
        return "synthesized", ""
    raise NetlistError(f"cannot tell where the cell {name} ({cell}) comes from")


def _groups(text, keyword):
    """(name, body) of every keyword group directly inside a piece of Liberty text."""
    found = []
    depth = 0
    start = None
    for match in re.finditer(r"(\w+)\s*\(([^{}]*?)\)\s*\{|\{|\}", text):
        if match.group(0) == "}":
            depth -= 1
            if depth == 0 and start is not None:
                found.append((name, text[start:match.start()]))
                start = None
            continue
        if depth == 0 and match.group(1) == keyword:
            name, start = match.group(2).strip().strip('"'), match.end()
        depth += 1
    return found


def _table_mean(group, keyword):
    values = []
    for _, table in _groups(group, keyword):
        for numbers in re.findall(r'"([^"]*)"', table.split("values", 1)[-1]):
            values += [float(value) for value in numbers.split(",") if value.strip()]
    return sum(values) / len(values) if values else 0.0


def read_pin_energy(paths, wanted):
    """Internal energy a toggle, in J, of each pin of the wanted cells: {cell: {pin: (energy, is_clock)}}.

    A when-condition takes the mean of its rise and fall tables, summed over its supply pins, and the pin
    takes the mean over its conditions.
    """
    energies = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        if not any(re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text) for cell in wanted):
            continue
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)", text)
        scale = {"ff": 1e-15, "pf": 1e-12}[unit.group(1).lower()] if unit else None
        if scale is None:
            raise NetlistError(f"{path}: no capacitive_load_unit, so no energy unit")
        for _, library in _groups(text, "library"):
            for cell, body in _groups(library, "cell"):
                if cell not in wanted:
                    continue
                pins = energies[cell] = {}
                for pin, pin_body in _groups(body, "pin") + _groups(body, "bus"):
                    conditions = collections.Counter()
                    for _, group in _groups(pin_body, "internal_power"):
                        when = re.search(r'when\s*:\s*"([^"]*)"', group)
                        energy = (_table_mean(group, "rise_power") + _table_mean(group, "fall_power")) / 2
                        conditions[when.group(1) if when else ""] += energy * scale
                    if conditions:
                        pins[pin] = (sum(conditions.values()) / len(conditions),
                                     bool(re.search(r"clock\s*:\s*true", pin_body)))
    missing = sorted(cell for cell in wanted if cell not in energies)
    if missing:
        raise NetlistError(f"no Liberty power for {', '.join(missing)}")
    return energies


def read_def(path, wanted):
    """Placed locations of all components, and the routed length by layer of the wanted nets, in um."""
    if not os.path.exists(path):
        raise NetlistError(f"no DEF {path}")
    locations = {}
    lengths = {}
    scale = None
    section = ""
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END":
                section = ""
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    locations[plain(words[1]).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    net = name if name in wanted else None
                    if net:
                        lengths[net] = collections.Counter()
                if net:
                    match = ROUTE_STEP.search(line)
                    if match:
                        x1, y1, x2, y2 = match.group(2), match.group(3), match.group(4), match.group(5)
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        lengths[net][match.group(1)] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                    if line.rstrip().endswith(";"):
                        net = None
    if not scale or not locations:
        raise NetlistError(f"{path}: no units or no components")
    return ({name: (x / scale, y / scale) for name, (x, y) in locations.items()},
            {name: {layer: length / scale for layer, length in layers.items()} for name, layers in lengths.items()})
