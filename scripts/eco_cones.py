#!/usr/bin/env python3
"""Cones of the registers that a patch adds or changes, from the frozen and the patched netlists, as Tcl lists."""

import argparse
import gzip
import hashlib
import random
import subprocess
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
MASTER_SIZE = re.compile(r"x[0-9]+(p[0-9]+)?_ASAP7_75t_[A-Z]+$")


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
                continue
            if words[0] == "wire" or words[0].startswith("endmodule"):
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_cones: unparsed statement in {path}: {statement[:80]}")
            master, name, body_text = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body_text, re.S):
                nets = self.split_value(value)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            self.cells[name] = (master, pins)

    @staticmethod
    def split_value(value):
        value = value.strip()
        if value.startswith("{"):
            parts = [part.strip() for part in value[1:-1].split(",")]
        else:
            parts = [value]
        return [part.lstrip("\\").strip() for part in parts if part]

    def declare(self, direction, text):
        match = re.match(r"^(\[(\d+):(\d+)\]\s*)?(.+)$", text.strip())
        names = [name.strip() for name in match.group(4).split(",")]
        target = self.inputs if direction == "input" else self.outputs
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def connect(self, liberty_outputs):
        for name, (master, pins) in self.cells.items():
            outputs = liberty_outputs(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def output_pins(master, pins):
    """Output pins by the kit's naming; hardened blocks and macros list theirs."""
    if master in BLOCK_OUTPUTS:
        return {pin for pin in pins if pin.split("[")[0] in BLOCK_OUTPUTS[master]}
    if FLOP.match(master):
        return {pin for pin in pins if pin in ("Q", "QN")}
    if CLOCK_GATE.match(master):
        return {"GCLK"}
    return {pin for pin in pins if pin in ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK")}


BLOCK_OUTPUTS = {}
FUNCTIONS = {}
PARSED = {}


def read_block_outputs(path, module):
    """Output ports of a hardened block, from its RTL."""
    text = open(path).read()
    start = text.index(f"module {module}")
    header = text[start:text.index(");", start)]
    names = set()
    for line in header.splitlines():
        match = re.match(r"\s*output\s+(?:wire|reg)?\s*(?:\[[^]]+\])?\s*(\w+)", line)
        if match:
            names.add(match.group(1))
    BLOCK_OUTPUTS[module] = names


def read_functions(paths):
    """Output functions of every combinational cell, from Liberty."""
    functions = {}
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    function_line = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_line.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def parse_function(expression):
    """Liberty function text as a tree of ('not', x), ('and', ...), ('or', ...), ('xor', a, b), names and constants."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise SystemExit(f"eco_cones: unbalanced function {expression}")
            return value
        if token in ("0", "1"):
            return ("constant", token == "1")
        return ("pin", token)

    def conjunction():
        terms = [factor()]
        while peek() in ("*", "^"):
            operator = take()
            right = factor()
            if operator == "*":
                terms.append(right)
            else:
                terms = [("xor", ("and", *terms) if len(terms) > 1 else terms[0], right)]
        return ("and", *terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return ("or", *terms) if len(terms) > 1 else terms[0]

    tree = disjunction()
    if position != len(tokens):
        raise SystemExit(f"eco_cones: unparsed function {expression}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    if kind == "xor":
        return evaluate(tree[1], values, mask) ^ evaluate(tree[2], values, mask)
    results = [evaluate(part, values, mask) for part in tree[1:]]
    value = results[0]
    for other in results[1:]:
        value = value & other if kind == "and" else value | other
    return value


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "constant":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    if kind == "xor":
        return f"(xor {smt(tree[1], names)} {smt(tree[2], names)})"
    return f"({kind} {' '.join(smt(part, names) for part in tree[1:])})"


def register_sources(path):
    """Instance name of each register by its RTL name."""
    by_source = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            by_source[fields[0]] = fields[2]
    return by_source


def function_of(master):
    return MASTER_SIZE.sub("", master)


class Cones:
    """Structural signature of the logic behind each net, up to registers,
    ports, blocks and constants."""

    def __init__(self, netlist, register_names):
        self.netlist = netlist
        self.register_names = register_names
        self.memo = {}
        self.stops = {}
        self.values = {}

    def leaf(self, net):
        if net in self.stops:
            return self.stops[net]
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1])
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.netlist.cells[name][0]
        if FLOP.match(master):
            return ("register", self.register_names.get(name, name), pin)
        if TIE.match(master):
            return ("constant", "1" if "HI" in master else "0")
        if master in BLOCK_OUTPUTS or CLOCK_GATE.match(master):
            return ("block", name, pin)
        return None

    def signature(self, net):
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = repr(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            outputs = output_pins(master, pins)
            inputs = sorted((p, n) for p, n in pins.items() if p not in outputs)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                if current in pending:
                    raise SystemExit(f"eco_cones: a combinational loop through net {current}")
                pending.add(current)
                stack.extend(missing)
                continue
            pending.discard(current)
            text = repr((function_of(master), pin, [(p, self.memo[n]) for p, n in inputs]))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def order(self, net, known=None):
        """Nets behind a net, each after those that it reads."""
        result = []
        done = set(known) if known is not None else set()
        if net in done:
            return result
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if expanded or self.leaf(current) is not None:
                done.add(current)
                result.append(current)
                continue
            stack.append((current, True))
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            outputs = output_pins(master, pins)
            stack.extend((n, False) for p, n in pins.items() if p not in outputs and n not in done)
        return result

    def gate_function(self, net):
        name, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[name]
        if master not in FUNCTIONS or pin not in FUNCTIONS[master]:
            raise SystemExit(f"eco_cones: no function for {master} pin {pin}")
        key = (master, pin)
        if key not in PARSED:
            PARSED[key] = parse_function(FUNCTIONS[master][pin])
        return PARSED[key], pins

    def simulate(self, net, leaf_values, mask):
        values = self.values
        for current in self.order(net, values):
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    values[current] = mask if leaf[1] == "1" else 0
                else:
                    key = repr(leaf)
                    if key not in leaf_values:
                        leaf_values[key] = random.getrandbits(mask.bit_length())
                    values[current] = leaf_values[key]
                continue
            tree, pins = self.gate_function(current)
            values[current] = evaluate(tree, {pin: values[n] for pin, n in pins.items() if n in values}, mask)
        return values[net]

    def smt_lines(self, net, prefix, leaf_names, lines):
        names = {}
        for current in self.order(net):
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    names[current] = "true" if leaf[1] == "1" else "false"
                else:
                    key = repr(leaf)
                    if key not in leaf_names:
                        leaf_names[key] = f"leaf{len(leaf_names)}"
                        lines.append(f"(declare-const {leaf_names[key]} Bool)")
                    names[current] = leaf_names[key]
                continue
            tree, pins = self.gate_function(current)
            name = f"{prefix}{len(names)}"
            lines.append(f"(define-fun {name} () Bool {smt(tree, {p: names[n] for p, n in pins.items() if n in names})})")
            names[current] = name
        return names[net]

    def gates(self, net):
        """Combinational cells behind a net, up to its leaves."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            name, pin = self.netlist.drivers[current]
            found.append(name)
            master, pins = self.netlist.cells[name]
            outputs = output_pins(master, pins)
            stack.extend(n for p, n in pins.items() if p not in outputs)
        return found


def sinks(netlist, register_names):
    """Each register's data and clock, each clock gate's enable, each block
    input and each output port, by a name common to both netlists."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if FLOP.match(master):
            source = register_names.get(name, name)
            result[("register", source, "D")] = pins["D"]
            result[("register", source, "CLK")] = pins["CLK"]
        elif CLOCK_GATE.match(master):
            for pin in ("ENA", "CLK", "SE"):
                result[("gate", name, pin)] = pins[pin]
        elif master in BLOCK_OUTPUTS:
            for pin, net in pins.items():
                if pin not in output_pins(master, pins):
                    result[("block", name, pin)] = net
    for port in netlist.outputs:
        result[("output", port)] = port
    return result


def prove_equal(keys, frozen_cones, frozen_sinks, changed_cones, changed_sinks, path):
    """Keys whose two cones the solver proves equal."""
    if not keys:
        return set()
    lines = ["(set-option :produce-models false)"]
    leaf_names = {}
    checks = []
    for index, key in enumerate(keys):
        before = frozen_cones.smt_lines(frozen_sinks[key], f"f{index}_", leaf_names, lines)
        after = changed_cones.smt_lines(changed_sinks[key], f"c{index}_", leaf_names, lines)
        checks.append((key, before, after))
    for key, before, after in checks:
        lines.append(f"(push 1)\n(assert (not (= {before} {after})))\n(check-sat)\n(pop 1)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"eco_cones: the solver gave {len(answers)} answers for {len(checks)} checks: "
                         f"{result.stdout[:200]} {result.stderr[:200]}")
    return {key for (key, _, _), answer in zip(checks, answers) if answer == "unsat"}


def prove_nets_equal(pairs, frozen_cones, changed_cones, path):
    """Patched-netlist nets that the solver proves equal to their frozen partners."""
    lines = ["(set-option :produce-models false)"]
    leaf_names = {}
    checks = []
    for index, (changed_net, frozen_net) in enumerate(pairs):
        before = frozen_cones.smt_lines(frozen_net, f"f{index}_", leaf_names, lines)
        after = changed_cones.smt_lines(changed_net, f"c{index}_", leaf_names, lines)
        checks.append((changed_net, before, after))
    for _, before, after in checks:
        lines.append(f"(push 1)\n(assert (not (= {before} {after})))\n(check-sat)\n(pop 1)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"eco_cones: the solver gave {len(answers)} answers for {len(checks)} checks")
    return {net for (net, _, _), answer in zip(checks, answers) if answer == "unsat"}


CONTROL_PORTS = {"clk", "pclk", "rst_n", "presetn", "test_mode", "test_scan_en", "test_scan_in"}


def port_samplers(netlist, port):
    """Registers whose data logic reads a port."""
    found = set()
    seen = set()
    stack = [port]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if FLOP.match(master):
                if pin == "D":
                    found.add(name)
            elif not (CLOCK_GATE.match(master) or master in BLOCK_OUTPUTS):
                stack.extend(pins[output] for output in output_pins(master, pins))
    return found


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen design")
    parser.add_argument("--frozen-registers", required=True, help="register record of the frozen synthesis")
    parser.add_argument("--changed", required=True, help="netlist of the patched RTL")
    parser.add_argument("--changed-registers", required=True, help="register record of that synthesis")
    parser.add_argument("--block", action="append", default=[], help="MODULE=RTL of a hardened block")
    parser.add_argument("--prefix", default="eco1", help="name prefix of new cells and nets")
    parser.add_argument("--output", required=True, help="Tcl lists for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells, for their functions")
    parser.add_argument("--proof", required=True, help="solver input written for the equal-looking cones")
    args = parser.parse_args()

    FUNCTIONS.update(read_functions(args.liberty))
    for entry in args.block:
        module, path = entry.split("=", 1)
        read_block_outputs(path, module)

    frozen_names = {v: k for k, v in register_sources(args.frozen_registers).items()}
    changed_sources = register_sources(args.changed_registers)
    changed_names = {v: k for k, v in changed_sources.items()}
    frozen_instance = register_sources(args.frozen_registers)

    frozen = Netlist(args.frozen)
    changed = Netlist(args.changed)
    frozen.connect(output_pins)
    changed.connect(output_pins)
    frozen_cones = Cones(frozen, frozen_names)
    changed_cones = Cones(changed, changed_names)

    frozen_sinks = sinks(frozen, frozen_names)
    changed_sinks = sinks(changed, changed_names)

    # sinks whose logic differs in structure, then in function on random
    # inputs, and a proof for those that the random inputs do not tell apart
    random.seed(1)
    mask = (1 << 1024) - 1
    leaf_values = {}
    structural = []
    differing = set()
    new_keys = []
    for key, net in sorted(changed_sinks.items()):
        if key not in frozen_sinks:
            new_keys.append(key)
            continue
        if changed_cones.signature(net) == frozen_cones.signature(frozen_sinks[key]):
            continue
        structural.append(key)
        if changed_cones.simulate(net, leaf_values, mask) != frozen_cones.simulate(frozen_sinks[key], leaf_values, mask):
            differing.add(key)
    candidates = [key for key in structural if key not in differing]
    proved = prove_equal(candidates, frozen_cones, frozen_sinks, changed_cones, changed_sinks, args.proof)
    for key in candidates:
        if key not in proved:
            differing.add(key)

    problems = []
    new_registers = []
    changed_registers = []
    for key in new_keys:
        if key[0] == "register" and key[2] == "D":
            new_registers.append(key[1])
        elif key[0] != "register":
            problems.append(f"new sink {key}")
    for key in sorted(differing):
        if key[0] == "register" and key[2] == "D":
            changed_registers.append(key[1])
        elif key[0] == "register":
            problems.append(f"the clock of register {key[1]} changed")
        else:
            problems.append(f"the logic into {key} changed")
    removed = sorted(key[1] for key in frozen_sinks
                     if key[0] == "register" and key[2] == "D" and key not in changed_sinks)
    for source in removed:
        problems.append(f"register {source} is removed")
    if problems:
        for problem in problems:
            print(f"eco_cones: {problem}", file=sys.stderr)
        raise SystemExit(1)

    # a net of the new cones whose function the start layout already has,
    # on a net of the frozen netlist kept under its name and driving
    # function, is taken from there instead of copied. Candidates agree on
    # the random inputs, and the solver proves each one that is used
    proved_reuse = set()
    layout = Netlist(args.layout)
    layout.connect(output_pins)
    existing = {}
    for net, (name, pin) in frozen.drivers.items():
        if frozen_cones.leaf(net) is not None or net not in layout.drivers:
            continue
        layout_name, layout_pin = layout.drivers[net]
        if layout_pin != pin or function_of(layout.cells[layout_name][0]) != function_of(frozen.cells[name][0]):
            continue
        existing.setdefault(frozen_cones.simulate(net, leaf_values, mask), net)
    roots = [changed.cells[changed_sources[source]][1]["D"] for source in new_registers + changed_registers]
    candidates = {}
    for root in roots:
        for current in changed_cones.order(root):
            if changed_cones.leaf(current) is not None or current in candidates:
                continue
            value = changed_cones.simulate(current, leaf_values, mask)
            if value in existing:
                candidates[current] = existing[value]
    refused = set()
    while True:
        changed_cones.stops = {net: ("net", db_name(match)) for net, match in candidates.items() if net not in refused}
        used = set()
        for root in roots:
            for current in changed_cones.order(root):
                if current in changed_cones.stops:
                    used.add(current)
        pending = [net for net in used if net not in proved_reuse]
        if not pending:
            break
        stops = changed_cones.stops
        changed_cones.stops = {}
        proved = prove_nets_equal([(net, candidates[net]) for net in pending], frozen_cones, changed_cones,
                                  args.proof + ".reuse")
        changed_cones.stops = stops
        for net in pending:
            if net in proved:
                proved_reuse.add(net)
            else:
                refused.add(net)
    reused = {candidates[net] for net in proved_reuse}

    # cells of the new cones, each once, in the order met
    cone_cells = []
    seen = set()
    for source in new_registers + changed_registers:
        instance = changed_sources[source]
        for gate in changed_cones.gates(changed.cells[instance][1]["D"]):
            if gate not in seen:
                seen.add(gate)
                cone_cells.append(gate)

    net_names = {}
    leaves = {}

    def eco_net(net):
        if net in net_names:
            return net_names[net]
        leaf = changed_cones.leaf(net)
        if leaf is not None and leaf[0] == "register" and leaf[1] in new_registers:
            leaf = None
        if leaf is not None:
            if leaf[0] == "undriven":
                raise SystemExit(f"eco_cones: net {net} of a new cone has no driver")
            if leaf[0] == "register":
                reference = ("register", db_name(frozen_instance[leaf[1]]), leaf[2])
            elif leaf[0] == "block":
                reference = ("instance", db_name(leaf[1]), leaf[2])
            else:
                reference = leaf
            name = f"{args.prefix}_leaf_{len(leaves)}"
            leaves[name] = reference
        else:
            name = f"{args.prefix}_net_{len(net_names) - len(leaves)}"
        net_names[net] = name
        return name

    cells_out = []
    for index, gate in enumerate(cone_cells):
        master, pins = changed.cells[gate]
        connections = [(pin, eco_net(net)) for pin, net in sorted(pins.items())]
        cells_out.append((f"{args.prefix}_cell_{index}", master, connections))

    # a new register takes its clock leaf from peers: the registers that
    # sample the same data port, else those of its own module, on its clock
    stops = changed_cones.stops
    changed_cones.stops = {}
    registers_out = []
    for source in new_registers:
        instance = changed_sources[source]
        master, pins = changed.cells[instance]
        clock = changed_cones.leaf(pins["CLK"])
        ports = sorted(current for current in changed_cones.order(pins["D"])
                       if current in changed.inputs and current.split("[")[0] not in CONTROL_PORTS)
        samplers = set()
        for port in ports:
            samplers |= port_samplers(frozen, port)
        peers = sorted(db_name(frozen_instance[s]) for s in frozen_instance
                       if (frozen_instance[s] in samplers if samplers
                           else s.rsplit(".", 1)[0] == source.rsplit(".", 1)[0])
                       and frozen_cones.leaf(frozen.cells[frozen_instance[s]][1]["CLK"]) == clock)
        if not peers:
            raise SystemExit(f"eco_cones: no register of {source.rsplit('.', 1)[0]} shares the clock of {source}")
        output = [pin for pin in pins if pin in ("Q", "QN")][0]
        registers_out.append((db_name(instance), master, eco_net(pins["D"]), output,
                              eco_net(pins[output]), peers, "port" if samplers else "module"))
    changed_cones.stops = stops
    changed_out = []
    for source in changed_registers:
        instance = changed_sources[source]
        changed_out.append((db_name(frozen_instance[source]), eco_net(changed.cells[instance][1]["D"])))

    with open(args.output, "w") as out:
        print("# generated by scripts/eco_cones.py from the frozen and the patched netlists", file=out)
        print("set eco_leaves {", file=out)
        for name, reference in leaves.items():
            print("    {" + " ".join([name] + [tcl_word(str(part)) for part in reference]) + "}", file=out)
        print("}", file=out)
        print("set eco_cells {", file=out)
        for name, master, connections in cells_out:
            pins = " ".join(f"{pin} {net}" for pin, net in connections)
            print(f"    {{{name} {master} {{{pins}}}}}", file=out)
        print("}", file=out)
        print("set eco_new_registers {", file=out)
        for name, master, data, output, output_net, peers, kind in registers_out:
            print(f"    {{{tcl_word(name)} {master} {data} {output} {output_net} "
                  f"{{{' '.join(tcl_word(peer) for peer in peers)}}} {kind}}}", file=out)
        print("}", file=out)
        print("set eco_changed_registers {", file=out)
        for name, data in changed_out:
            print(f"    {{{tcl_word(name)} {data}}}", file=out)
        print("}", file=out)

    with open(args.report, "w") as out:
        print(f"new registers: {len(new_registers)}", file=out)
        for source in new_registers:
            print(f"  {source}", file=out)
        print(f"changed registers: {len(changed_registers)}", file=out)
        for source in changed_registers:
            print(f"  {source}", file=out)
        print(f"cone cells: {len(cone_cells)}", file=out)
        print(f"cone leaves: {len(leaves)}, {sum(1 for reference in leaves.values() if reference[0] == 'net')} "
              f"of them nets of the start layout", file=out)
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
