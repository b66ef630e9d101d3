#!/usr/bin/env python3
"""Collar and chain map of a level, traced in its final netlist."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import BUFFERS, INVERTERS, LATCHES, CheckError, kit_lefs, read_lefs  # noqa: E402

SCAN_IN = "test_scan_in[{}]"
SCAN_OUT = "test_scan_out[{}]"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")

# spare registers are scan cells kept off the chains
SPARE = re.compile(r"^spare_\d{2}_")

MAP_FIELDS = ["chain", "position", "bit", "element", "instance", "cell", "inverted", "group", "unit"]
SUMMARY_FIELDS = ["chain", "owner", "scan_in", "scan_out", "through", "length", "lockup_latches", "inversions",
                  "inverted", "collar_registers", "bist_registers", "synchronizer_stages", "units"]


def tokens_of(path):
    if not os.path.exists(path):
        raise CheckError(f"no file {path}")
    return TOKEN.findall(COMMENTS.sub(" ", open(path).read()))


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat Verilog module as written by the router: ports, wires, assigns
    and instances with named connections."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.read(tokens_of(path))

    def read(self, tokens):
        try:
            start = next(index for index in range(len(tokens) - 1)
                         if tokens[index] == "module" and plain(tokens[index + 1]) == self.top)
        except StopIteration:
            raise CheckError(f"{self.path} has no module {self.top}")
        index = tokens.index(";", start) + 1
        while tokens[index] != "endmodule":
            statement_end = tokens.index(";", index)
            words = tokens[index:statement_end]
            index = statement_end + 1
            if words[0] in DECLARATIONS:
                self.declare(words)
            elif words[0] == "assign":
                split = words.index("=")
                self.assigns.append((words[1:split], words[split + 1:]))
            else:
                self.instance(words)

    def declare(self, words):
        bounds = None
        position = 1
        if words[position] == "[":
            bounds = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        for word in words[position:]:
            if word == ",":
                continue
            name = plain(word)
            if bounds:
                self.ranges[name] = bounds
            if words[0] != "wire":
                self.ports[name] = words[0]

    def instance(self, words):
        master = plain(words[0])
        position = 1
        if words[position] == "#":
            position = self.skip_group(words, position + 1)
        name = plain(words[position])
        connections = {}
        position += 2
        while position < len(words) - 1:
            if words[position] == ".":
                pin = plain(words[position + 1])
                close = self.skip_group(words, position + 2)
                connections[pin] = self.bits(words[position + 3:close - 1])
                position = close
            else:
                position += 1
        self.instances[name] = (master, connections)

    @staticmethod
    def skip_group(words, position):
        depth = 0
        while True:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1

    def bits(self, words):
        """Net of each bit of an expression, most significant first."""
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
            elif "'" in word:
                width = int(word.split("'")[0] or 1)
                bits.extend([None] * width)
                position += 1
            else:
                name = plain(word)
                position += 1
                if position < len(words) and words[position] == "[":
                    if words[position + 2] == ":":
                        high, low = int(words[position + 1]), int(words[position + 3])
                        bits.extend(f"{name}[{bit}]" for bit in self.span(high, low))
                        position += 5
                    else:
                        bits.append(f"{name}[{words[position + 1]}]")
                        position += 3
                elif name in self.ranges:
                    bits.extend(f"{name}[{bit}]" for bit in self.span(*self.ranges[name]))
                else:
                    bits.append(name)
        return bits

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def port_bits(self, direction=None):
        result = []
        for name, kind in self.ports.items():
            if direction and kind != direction:
                continue
            if name in self.ranges:
                result.extend(f"{name}[{bit}]" for bit in self.span(*self.ranges[name]))
            else:
                result.append(name)
        return result


class Level:
    """Connectivity of a netlist: the loads of each net and the net on each
    output pin. Hardened blocks take their pin directions from their own
    netlists."""

    def __init__(self, netlist, masters, blocks):
        self.netlist = netlist
        self.masters = masters
        self.blocks = blocks
        self.alias = {}
        for left, right in netlist.assigns:
            for target, source in zip(netlist.bits(left), netlist.bits(right)):
                if target and source:
                    self.join(target, source)
        self.loads = {}
        self.drives = {}
        for name, (master, connections) in netlist.instances.items():
            for pin, nets in connections.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, len(nets), name), nets):
                    if net is None:
                        continue
                    net = self.find(net)
                    direction = self.direction(master, pin_bit, name)
                    if direction == "INPUT":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    elif direction == "OUTPUT":
                        self.drives[(name, pin_bit)] = net
        self.port_of = {}
        for port in netlist.port_bits("output"):
            self.port_of.setdefault(self.find(port), []).append(port)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def pin_bits(self, master, pin, width, name):
        if master in self.blocks:
            block = self.blocks[master].netlist
            if pin in block.ranges:
                return [f"{pin}[{bit}]" for bit in block.span(*block.ranges[pin])]
            return [pin]
        if width == 1:
            return [pin]

        # a macro's bus pins are single bits in its LEF
        if master not in self.masters:
            raise CheckError(f"{self.netlist.path}: no LEF for {master} ({name})")
        pattern = re.compile(re.escape(pin) + r"\[(\d+)\]")
        indices = sorted((int(match.group(1)) for match in map(pattern.fullmatch, self.masters[master].directions)
                          if match), reverse=True)
        if len(indices) != width:
            raise CheckError(f"{self.netlist.path}: {name}/{pin} of {master} takes {width} bits")
        return [f"{pin}[{index}]" for index in indices]

    def direction(self, master, pin, name):
        if master in self.blocks:
            base = pin.split("[")[0]
            return {"input": "INPUT", "output": "OUTPUT"}.get(self.blocks[master].netlist.ports.get(base), "")
        if master not in self.masters:
            raise CheckError(f"{self.netlist.path}: no LEF for {master} ({name})")
        return self.masters[master].directions.get(pin, "")

    def master(self, name):
        return self.netlist.instances[name][0]

    def is_scan_cell(self, master):
        return master in self.masters and "SI" in self.masters[master].directions

    def output_net(self, name):
        master = self.master(name)
        nets = [self.drives[(name, pin)] for pin, direction in self.masters[master].directions.items()
                if direction == "OUTPUT" and (name, pin) in self.drives]
        if len(nets) != 1:
            raise CheckError(f"{self.netlist.path}: {name} ({master}) drives {len(nets)} nets")
        return nets[0]


class Element:
    def __init__(self, instance, cell, kind, bit, inversions, group="", unit=""):
        self.instance = instance
        self.cell = cell
        self.kind = kind
        self.bit = bit
        self.inversions = inversions
        self.group = group
        self.unit = unit


class Chain:
    def __init__(self, number):
        self.number = number
        self.elements = []
        self.inversions = 0
        self.through = []
        self.owners = []

    @property
    def length(self):
        return sum(1 for element in self.elements if element.kind == "scan")


class Tracer:
    def __init__(self, level, units, block_tracers):
        self.level = level
        self.units = units
        self.block_tracers = block_tracers
        self.block_chains = {}

    def classify(self, instance):
        best = ("", "")
        for unit, group in self.units.items():
            if instance.startswith(unit + ".") and len(unit) > len(best[1]):
                best = (group, unit)
        return best

    def block_chain(self, master, number):
        key = (master, number)
        if key not in self.block_chains:
            self.block_chains[key] = self.block_tracers[master].trace(number)
        return self.block_chains[key]

    def trace(self, number):
        level = self.level
        chain = Chain(number)
        scan_in = SCAN_IN.format(number)
        scan_out = SCAN_OUT.format(number)
        net = level.find(scan_in)
        if net not in level.loads:
            raise CheckError(f"{level.netlist.top}: port {scan_in} drives nothing")
        visited = set()
        inversions = 0
        while True:
            steps = self.next_elements(net, scan_out)
            if len(steps) != 1:
                where = ", ".join(f"{inst}/{pin}" for inst, pin, _ in steps) or "no scan input"
                raise CheckError(f"{level.netlist.top}: chain {number} reaches {where} from net {net} "
                                 f"after {chain.length} cells")
            name, pin, passed = steps[0]
            inversions += passed
            if name == "PIN":
                chain.inversions = inversions
                break
            if name in visited:
                raise CheckError(f"{level.netlist.top}: chain {number} loops at {name}")
            visited.add(name)
            master = level.master(name)

            # a block's chain is taken whole, with its positions and inversions
            # counted on from where it is entered
            if master in level.blocks:
                inner = self.block_chain(master, int(re.fullmatch(r"test_scan_in\[(\d+)\]", pin).group(1)))
                offset = chain.length
                for element in inner.elements:
                    chain.elements.append(Element(f"{name}/{element.instance}", element.cell, element.kind,
                                                  offset + element.bit, inversions + element.inversions,
                                                  element.group, f"{name}/{element.unit}" if element.unit else ""))
                inversions += inner.inversions
                exit_pin = SCAN_OUT.format(inner.number)
                chain.through.append(f"{name}/{pin}")
                chain.through.append(f"{name}/{exit_pin}")
                chain.owners.append(name)
                net = level.drives.get((name, exit_pin))
                if net is None:
                    raise CheckError(f"{level.netlist.top}: {name}/{exit_pin} is not connected")
                continue

            group, unit = self.classify(name)
            if pin == "SI":
                chain.elements.append(Element(name, master, "scan", chain.length, inversions, group, unit))
                inversions += 1
            else:
                chain.elements.append(Element(name, master, "lockup", chain.length - 1, inversions, group, unit))
            net = level.output_net(name)
        if not chain.owners:
            chain.owners.append(level.netlist.top)
        return chain

    def next_elements(self, net, scan_out):
        """Chain elements that a net reaches through buffers, hold cells and
        inverters, each with the number of inverters on its way."""
        level = self.level
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if scan_out in level.port_of.get(current, []):
                found.append(("PIN", scan_out, inversions))
            for name, pin in level.loads.get(current, []):
                master = level.master(name)
                if master in level.blocks:
                    if pin.startswith("test_scan_in["):
                        found.append((name, pin, inversions))
                elif pin == "SI" or (pin == "D" and LATCHES.match(master)):
                    found.append((name, pin, inversions))
                elif BUFFERS.match(master) or INVERTERS.match(master):
                    pending.append((level.output_net(name), inversions + bool(INVERTERS.match(master))))
        return found


def rtl_modules(paths):
    """Instances of each module of the RTL, as (module, instance) pairs."""
    modules = {}
    bodies = {}
    for path in paths:
        tokens = tokens_of(path)
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                name = tokens[index + 1]
                close = tokens.index("endmodule", index)
                bodies[name] = tokens[index + 2:close]
                index = close
            index += 1
    for name, body in bodies.items():
        children = []
        index = 0
        while index < len(body):
            word = body[index]
            if word in bodies and index > 0 and body[index - 1] != "module":
                position = index + 1
                if body[position] == "#":
                    position = Netlist.skip_group(body, position + 1)
                if re.fullmatch(r"[A-Za-z_]\w*", body[position]) and body[position + 1] in ("(", "["):
                    children.append((word, body[position]))
                    index = position
            index += 1
        modules[name] = children
    return modules


def find_units(modules, top, groups, stop):
    """Instance paths below top of every module named in groups, with its group."""
    units = {}
    pending = [(top, "")]
    while pending:
        module, path = pending.pop()
        if module not in modules:
            raise CheckError(f"no RTL for module {module}")
        for child, instance in modules[module]:
            child_path = f"{path}.{instance}" if path else instance
            if child in groups:
                units[child_path] = groups[child]
            elif child not in stop:
                pending.append((child, child_path))
    return units


def scan_ports(netlist):
    if "test_scan_in" not in netlist.ranges or "test_scan_out" not in netlist.ranges:
        raise CheckError(f"{netlist.path}: {netlist.top} has no test_scan_in and test_scan_out buses")
    high, low = netlist.ranges["test_scan_in"]
    return abs(high - low) + 1


def build_level(netlist_path, top, masters, block_tracers, modules, groups):
    netlist = Netlist(netlist_path, top)
    level = Level(netlist, masters, {master: tracer.level for master, tracer in block_tracers.items()})
    units = find_units(modules, top, groups, set(block_tracers))
    return Tracer(level, units, block_tracers)


def check_coverage(tracer, chains):
    """Every scan cell of the level but the spares is on exactly one chain,
    and every unit has registers on the chains."""
    level = tracer.level
    units = tracer.units
    faults = []
    on_chain = {}
    for chain in chains:
        for element in chain.elements:
            if "/" in element.instance:
                continue
            if element.instance in on_chain:
                faults.append(f"{element.instance} is on chains {on_chain[element.instance]} and {chain.number}")
            on_chain[element.instance] = chain.number
    for name, (master, _) in level.netlist.instances.items():
        if master in level.blocks:
            continue
        group, unit = tracer.classify(name)
        if level.is_scan_cell(master) and name not in on_chain and not SPARE.match(name):
            faults.append(f"scan cell {name} is on no chain")
        elif unit and re.match(r"^(DFF|DHL|DLL|ASYNC)", master) and name not in on_chain:
            faults.append(f"register {name} of {unit} is not a scan cell")
    found = {chain_element.unit for chain in chains for chain_element in chain.elements if chain_element.unit}
    for unit in units:
        if unit not in found:
            faults.append(f"no register of {unit} ({units[unit]}) is on a chain")
    return faults


def write_map(chains, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(MAP_FIELDS)
        for chain in chains:
            for position, element in enumerate(chain.elements):
                writer.writerow([chain.number, position, element.bit, element.kind, element.instance, element.cell,
                                 element.inversions % 2, element.group, element.unit])


def summary_rows(chains):
    rows = []
    for chain in chains:
        counts = {}
        for element in chain.elements:
            if element.unit:
                counts.setdefault(element.unit, 0)
                counts[element.unit] += 1
        latches = [f"{position}:{element.instance}" for position, element in enumerate(chain.elements)
                   if element.kind == "lockup"]
        rows.append({
            "chain": chain.number,
            "owner": " ".join(chain.owners),
            "scan_in": SCAN_IN.format(chain.number),
            "scan_out": SCAN_OUT.format(chain.number),
            "through": " ".join(chain.through),
            "length": chain.length,
            "lockup_latches": " ".join(latches),
            "inversions": chain.inversions,
            "inverted": chain.inversions % 2,
            "collar_registers": sum(1 for element in chain.elements if element.group == "collar"),
            "bist_registers": sum(1 for element in chain.elements if element.group == "bist"),
            "synchronizer_stages": sum(1 for element in chain.elements if element.group == "synchronizer"),
            "units": " ".join(f"{unit}:{count}" for unit, count in counts.items()),
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=NETLIST of a hardened block whose chains the level's chains pass")
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder, for the cells' LEF")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL of the level and of its blocks")
    parser.add_argument("--group", action="append", required=True,
                        help="GROUP=MODULE,MODULE: registers of these modules' instances form the group")
    parser.add_argument("--map", required=True, help="chain map to write (CSV)")
    parser.add_argument("--summary", required=True, help="chain summary to write (CSV)")
    args = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs(args.kit))
        modules = rtl_modules(args.rtl)
        groups = {}
        for entry in args.group:
            group, names = entry.split("=", 1)
            for module in names.split(","):
                groups[module] = group

        block_tracers = {}
        for entry in args.block:
            master, path = entry.split("=", 1)
            block_tracers[master] = build_level(path, master, masters, {}, modules, groups)

        tracer = build_level(args.netlist, args.top, masters, block_tracers, modules, groups)
        chains = [tracer.trace(number) for number in range(scan_ports(tracer.level.netlist))]

        faults = check_coverage(tracer, chains)
        for master, block_tracer in block_tracers.items():
            block_chains = [tracer.block_chain(master, number) for number in
                            range(scan_ports(block_tracer.level.netlist))]
            faults += [f"{master}: {fault}" for fault in check_coverage(block_tracer, block_chains)]
    except CheckError as error:
        print(f"chain_map: {error}")
        return 1
    for fault in faults:
        print(f"chain_map: {fault}")
    if faults:
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.map)), exist_ok=True)
    write_map(chains, args.map)
    rows = summary_rows(chains)
    with open(args.summary, "w", newline="") as handle:
        writer = csv.DictWriter(handle, SUMMARY_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    print(f"{'chain':>5}  {'owner':<10}  {'length':>6}  {'inv':>3}  {'collar':>6}  {'bist':>5}  {'sync':>4}  latches")
    for row in rows:
        print(f"{row['chain']:>5}  {row['owner']:<10}  {row['length']:>6}  {row['inverted']:>3}  "
              f"{row['collar_registers']:>6}  {row['bist_registers']:>5}  {row['synchronizer_stages']:>4}  "
              f"{row['lockup_latches'] or '-'}")
    print(f"chain_map: {len(chains)} chains of {args.top}, "
          f"{sum(chain.length for chain in chains)} scan cells, written to {os.path.basename(args.map)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
