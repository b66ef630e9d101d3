#!/usr/bin/env python3
"""The logic that a patch changes, found against the released netlists and
mapped onto the spare kinds of a level, for a change in metal alone."""

import argparse
import itertools
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import FLOP, Cones, Netlist, evaluate, output_pins, parse_function, register_sources  # noqa: E402

# cones wider than this are not mapped, since their tables are exhaustive
MAX_LEAVES = 24


class MapError(Exception):
    pass


class Table:
    """Every assignment of a set of leaves, one bit a row."""

    def __init__(self, leaves):
        self.leaves = sorted(leaves)
        if len(self.leaves) > MAX_LEAVES:
            raise MapError(f"a cone reads {len(self.leaves)} leaves, more than {MAX_LEAVES}")
        rows = 1 << len(self.leaves)
        self.mask = (1 << rows) - 1
        self.values = {}
        for index, leaf in enumerate(self.leaves):
            self.values[leaf] = pattern(index, rows)


def pattern(index, rows):
    """The column of one input in a table of rows, doubled up to length."""
    period = 1 << index
    value = ((1 << period) - 1) << period
    length = 2 * period
    while length < rows:
        value |= value << length
        length *= 2
    return value & ((1 << rows) - 1)


def leaves_of(cones, net):
    found = set()
    for current in cones.order(net):
        leaf = cones.leaf(current)
        if leaf is not None and leaf[0] != "constant":
            found.add(repr(leaf))
    return found


def value_of(cones, net, table, moved=None):
    """A net's table, where moved maps (instance, pin) to a function of the
    value that the pin would otherwise read."""
    values = {}
    for current in cones.order(net):
        leaf = cones.leaf(current)
        if leaf is not None:
            if leaf[0] == "constant":
                values[current] = table.mask if leaf[1] == "1" else 0
            elif repr(leaf) in table.values:
                values[current] = table.values[repr(leaf)]
            else:
                raise MapError(f"net {net} reads {leaf}, which is not among the table's leaves")
            continue
        tree, pins = cones.gate_function(current)
        instance = cones.netlist.drivers[current][0]
        inputs = {}
        for pin, pin_net in pins.items():
            if pin_net in values:
                value = values[pin_net]
                if moved and (instance, pin) in moved:
                    value = moved[(instance, pin)](value)
                inputs[pin] = value
        values[current] = evaluate(tree, inputs, table.mask)
    return values[net]


def gate_pins(cones, net):
    """Input pins of the gates behind a net, up to its leaves, nearest first."""
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop(0)
        if current in seen or cones.leaf(current) is not None:
            continue
        seen.add(current)
        instance, _ = cones.netlist.drivers[current]
        master, pins = cones.netlist.cells[instance]
        outputs = output_pins(master, pins)
        for pin, pin_net in sorted(pins.items()):
            if pin not in outputs:
                found.append((instance, pin, pin_net))
                queue.append(pin_net)
    return found


# two-input functions by their table over (a, b): bit 2 b + a
TWO_INPUT = {
    "and": 0b1000, "or": 0b1110, "nand": 0b0111, "nor": 0b0001, "xor": 0b0110, "xnor": 0b1001,
    "a_and_not_b": 0b0010, "b_and_not_a": 0b0100, "a_or_not_b": 0b1011, "b_or_not_a": 0b1101,
}


def apply_two(code, a, b, mask):
    result = 0
    for row, (value_a, value_b) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
        if code >> row & 1:
            term_a = a if value_a else ~a & mask
            term_b = b if value_b else ~b & mask
            result |= term_a & term_b
    return result


class SpareKinds:
    """The level's spare kinds, and the ways each carries a small function."""

    def __init__(self, plan, functions):
        self.kinds = []
        for cell in plan["cells"]:
            master = cell["master"]
            if FLOP.match(master):
                continue
            if master not in functions:
                raise MapError(f"no Liberty function for spare master {master}")
            outputs = [pin for pin in functions[master]]
            if len(outputs) != 1:
                raise MapError(f"spare master {master} has {len(outputs)} outputs")
            output = outputs[0]
            tree = parse_function(functions[master][output])
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", functions[master][output])))
            self.kinds.append((cell["name"], master, output, inputs, tree))
        self.register = [cell for cell in plan["cells"] if FLOP.match(cell["master"])]

    def carriers(self, code, width):
        """Each kind that gives a function of width inputs (its table as code),
        with its pins on inputs, the high tie or the low tie, fewest pins first."""
        found = []
        rows = 1 << width
        mask = (1 << rows) - 1
        operands = [pattern(index, rows) for index in range(width)]
        choices = [f"in{index}" for index in range(width)] + ["high", "low"]
        for name, master, output, inputs, tree in self.kinds:
            best = None
            for assignment in itertools.product(choices, repeat=len(inputs)):
                if any(f"in{index}" not in assignment for index in range(width)):
                    continue
                values = {}
                for pin, choice in zip(inputs, assignment):
                    if choice == "high":
                        values[pin] = mask
                    elif choice == "low":
                        values[pin] = 0
                    else:
                        values[pin] = operands[int(choice[2:])]
                if evaluate(tree, values, mask) != code:
                    continue
                moved = sum(1 for choice in assignment if choice != "low")
                loads = sum(1 for choice in assignment if choice.startswith("in"))
                key = ("high" in assignment, moved, loads)
                if best is None or key < best[0]:
                    best = (key, dict(zip(inputs, assignment)))
            if best is not None:
                found.append((best[0], name, master, output, best[1]))
        # a group's tie-high output has no net in the release, and a cell
        # whose only pin takes its first net reads as an added cell in the
        # netlist, so kinds that repeat an input are taken before the tie
        found.sort(key=lambda item: item[0])
        if any(not key[0] for key, *_ in found):
            found = [item for item in found if not item[0][0]]
        return [(name, master, output, pins) for _, name, master, output, pins in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--released-registers", required=True, help="register record of that synthesis")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--patched-registers", required=True, help="register record of that synthesis")
    parser.add_argument("--layout", required=True, help="final netlist of the released layout")
    parser.add_argument("--spares", required=True, help="the level's spare plan (spares.json)")
    parser.add_argument("--revision-rtl", required=True, help="the patched metal_revision module")
    parser.add_argument("--revision-instance", default="u_apb.u_metal_revision")
    parser.add_argument("--block", action="append", default=[], help="MODULE=RTL of a hardened block")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells, for their functions")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--proof", required=True, help="solver input for the cones that random inputs do not part")
    parser.add_argument("--output", required=True, help="Tcl lists for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    eco_cones.FUNCTIONS.update(eco_cones.read_functions(args.liberty))
    for entry in args.block:
        module, path = entry.split("=", 1)
        eco_cones.read_block_outputs(path, module)
    plan = json.load(open(args.spares))
    kinds = SpareKinds(plan, eco_cones.FUNCTIONS)
    lines = []

    try:
        released_instance = register_sources(args.released_registers)
        released_names = {v: k for k, v in released_instance.items()}
        patched_instance = register_sources(args.patched_registers)
        patched_names = {v: k for k, v in patched_instance.items()}
        released = Netlist(args.released)
        patched = Netlist(args.patched)
        layout = Netlist(args.layout)
        for netlist in (released, patched, layout):
            netlist.connect(output_pins)
        released_cones = Cones(released, released_names)
        patched_cones = Cones(patched, patched_names)
        layout_cones = Cones(layout, released_names)

        # the revision buffers are leaves, since the revision moves their
        # inputs in metal on its own and the read logic behind them stays
        for netlist, cones in ((released, released_cones), (patched, patched_cones), (layout, layout_cones)):
            for net, (instance, pin) in netlist.drivers.items():
                if instance.startswith(args.revision_instance + ".u_bit"):
                    cones.stops[net] = ("revision", instance, pin)

        new_registers, changed_registers = find_changes(released, released_cones, released_names,
                                                        patched, patched_cones, patched_names, args.proof)
        lines.append(f"new registers: {len(new_registers)}")
        lines += [f"  {source}" for source in new_registers]
        lines.append(f"changed registers: {len(changed_registers)}")
        lines += [f"  {source}" for source in changed_registers]

        cells, moves = map_change(args, kinds, layout, layout_cones, released_instance, patched, patched_cones,
                                  patched_instance, new_registers, changed_registers, lines)
        revision = revision_moves(args, layout)
    except MapError as error:
        raise SystemExit(f"eco_spares: {error}")

    write_tcl(args, plan, cells, moves, revision)
    lines.append(f"revision buffers moved: {len(revision)}")
    lines += [f"  {instance} {pin}: {before} -> {after}" for instance, pin, before, after in revision]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def find_changes(released, released_cones, released_names, patched, patched_cones, patched_names, proof):
    """Registers that the patch adds, and those whose data logic it changes."""
    released_sinks = eco_cones.sinks(released, released_names)
    patched_sinks = eco_cones.sinks(patched, patched_names)
    random.seed(1)
    mask = (1 << 1024) - 1
    leaf_values = {}
    differing = set()
    alike = []
    new_registers = []
    problems = []
    for key, net in sorted(patched_sinks.items()):
        if key not in released_sinks:
            if key[0] == "register" and key[2] == "D":
                new_registers.append(key[1])
            elif key[0] != "register":
                problems.append(f"new sink {key}")
            continue
        if patched_cones.signature(net) == released_cones.signature(released_sinks[key]):
            continue
        if patched_cones.simulate(net, leaf_values, mask) != released_cones.simulate(released_sinks[key],
                                                                                   leaf_values, mask):
            differing.add(key)
        else:
            alike.append(key)
    proved = eco_cones.prove_equal(alike, released_cones, released_sinks, patched_cones, patched_sinks, proof)
    differing |= {key for key in alike if key not in proved}
    changed_registers = []
    for key in sorted(differing):
        if key[0] == "register" and key[2] == "D":
            changed_registers.append(key[1])
        elif key[0] == "register":
            problems.append(f"the clock of register {key[1]} changed")
        else:
            problems.append(f"the logic into {key} changed")
    for key in released_sinks:
        if key[0] == "register" and key[2] == "D" and key not in patched_sinks:
            problems.append(f"register {key[1]} is removed")
    if problems:
        raise MapError("; ".join(problems))
    return new_registers, changed_registers


def map_change(args, kinds, layout, layout_cones, released_instance, patched, patched_cones, patched_instance,
               new_registers, changed_registers, lines):
    """Spare cells and pin moves that give the patched function in the
    released layout."""
    cells = []
    moves = []
    names = {}
    if not kinds.register and new_registers:
        raise MapError("the spare plan has no register kind")

    # each new register on a spare register, its data from one spare gate
    # over nets that the layout already has
    for source in new_registers:
        instance = patched_instance[source]
        master, pins = patched.cells[instance]
        output = [pin for pin in pins if pin in ("Q", "QN")][0]
        if output != "QN":
            raise MapError(f"new register {source} is read on {output}; the spare register has QN alone")
        target_net = pins["D"]
        leaves = leaves_of(patched_cones, target_net)
        table = Table(leaves)
        target = value_of(patched_cones, target_net, table)
        peers = peer_registers(source, released_instance)
        if not peers:
            raise MapError(f"no released register shares the module of {source}")
        clock = common_clock(layout, peers)
        register_id = f"{args.prefix}_register_{len(names)}"
        names[source] = register_id
        candidates = candidate_nets(layout, layout_cones, peers, leaves, table)
        data = realize(kinds, candidates, target, table, f"{args.prefix}_data_{len(cells)}")
        if data is None:
            raise MapError(f"no existing net or single spare gate gives the data of {source}")
        if data[0] == "net":
            data_reference = ("net", data[1])
        else:
            cells.append(data[1])
            data_reference = ("cell", data[1]["id"])
            data[1]["joins"] = peers
        cells.append({"id": register_id, "kinds": [(cell["name"], cell["master"], "QN", {"D": "in0"})
                                                 for cell in kinds.register],
                      "inputs": [data_reference], "clock": clock, "joins": peers, "register": source})
        lines.append(f"register {source}: spare register {register_id}, clock {clock}, beside "
                     f"{', '.join(peers)}; data {describe(data)}")

    # each changed register: one input pin of its released logic moves to a
    # spare gate that joins that pin's net with a new register
    inverted = {}
    for source in changed_registers:
        instance = patched_instance[source]
        target_net = patched.cells[instance][1]["D"]
        layout_instance = released_instance[source]
        if layout_instance not in layout.cells:
            raise MapError(f"register {layout_instance} is not in the layout")
        layout_net = layout.cells[layout_instance][1]["D"]
        leaves = leaves_of(patched_cones, target_net) | leaves_of(layout_cones, layout_net)
        table = Table(leaves)
        target = value_of(patched_cones, target_net, table)
        found = None
        for new_source in new_registers:
            key = repr(("register", new_source, "QN"))
            if key not in table.values:
                continue
            register_value = table.values[key]
            for gate, pin, pin_net in gate_pins(layout_cones, layout_net):
                for function, code in TWO_INPUT.items():
                    moved = {(gate, pin): lambda value, code=code: apply_two(code, value, register_value, table.mask)}
                    if value_of(layout_cones, layout_net, table, moved) == target:
                        found = (gate, pin, pin_net, new_source, function, code)
                        break
                if found:
                    break
            if found:
                break
        if found is None:
            raise MapError(f"no single spare gate on one pin of the logic of {source} gives its new function")
        gate, pin, pin_net, new_source, function, code = found
        carriers = kinds.carriers(code, 2)
        register_input = ("cell", names[new_source])
        if not carriers:
            # the register's complement, from one shared inverter
            flipped = TWO_INPUT_FLIP[code]
            carriers = kinds.carriers(flipped, 2)
            if not carriers:
                raise MapError(f"no spare kind gives {function} for {source}")
            if new_source not in inverted:
                inverters = kinds.carriers(0b01, 1)
                if not inverters:
                    raise MapError("no spare kind inverts")
                invert_id = f"{args.prefix}_invert_{len(inverted)}"
                cells.append({"id": invert_id, "kinds": inverters, "inputs": [("cell", names[new_source])],
                              "joins": peer_registers(new_source, released_instance)})
                inverted[new_source] = invert_id
            register_input = ("cell", inverted[new_source])
        slice_id = f"{args.prefix}_slice_{len(moves)}"
        cells.append({"id": slice_id, "kinds": carriers, "inputs": [("net", pin_net), register_input],
                      "joins": [layout_instance]})
        moves.append((gate, pin, pin_net, slice_id))
        lines.append(f"register {source}: {gate}/{pin} moves from {pin_net} to {slice_id} = "
                     f"{function}({pin_net}, {new_source}.QN){' through the inverter' if new_source in inverted else ''}")
    return cells, moves


# the same function with its second input inverted
TWO_INPUT_FLIP = {code: ((code & 0b0011) << 2) | ((code & 0b1100) >> 2) for code in range(16)}


def peer_registers(source, released_instance):
    """Released registers of the same vector, else of the same module."""
    vector = source.split("[")[0]
    peers = sorted(instance for name, instance in released_instance.items() if name.split("[")[0] == vector)
    if not peers:
        module = source.rsplit(".", 1)[0]
        peers = sorted(instance for name, instance in released_instance.items()
                       if name.rsplit(".", 1)[0] == module)
    return peers


def common_clock(layout, peers):
    counts = {}
    for peer in peers:
        if peer not in layout.cells:
            raise MapError(f"register {peer} is not in the layout")
        net = layout.cells[peer][1]["CLK"]
        counts[net] = counts.get(net, 0) + 1
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def candidate_nets(layout, layout_cones, peers, leaves, table):
    """Nets of the layout behind the peers' data, and the leaves' own nets,
    whose logic reads only the given leaves, by their tables."""
    nets = set()
    for peer in peers:
        nets.update(layout_cones.order(layout.cells[peer][1]["D"]))
    for net, (instance, pin) in layout.drivers.items():
        leaf = layout_cones.leaf(net)
        if leaf is not None and repr(leaf) in leaves:
            nets.add(net)
    for port in layout.inputs:
        if repr(("port", port)) in leaves:
            nets.add(port)
    found = {}
    for net in sorted(nets):
        leaf = layout_cones.leaf(net)
        if leaf is not None and leaf[0] == "constant":
            continue
        if not leaves_of(layout_cones, net) <= leaves:
            continue
        if layout_cones.leaf(net) is None and layout.drivers.get(net, ("",))[0].startswith("spare_"):
            continue
        found.setdefault(value_of(layout_cones, net, table), net)
    return found


def realize(kinds, candidates, target, table, cell_id):
    if target in candidates:
        return ("net", candidates[target])
    for (value_a, net_a), (value_b, net_b) in itertools.permutations(sorted(candidates.items(),
                                                                              key=lambda item: item[1]), 2):
        for function, code in TWO_INPUT.items():
            if apply_two(code, value_a, value_b, table.mask) != target:
                continue
            carriers = kinds.carriers(code, 2)
            if carriers:
                return ("cell", {"id": cell_id, "kinds": carriers, "inputs": [("net", net_a), ("net", net_b)],
                                 "function": f"{function}({net_a}, {net_b})"})
    return None


def describe(data):
    return f"net {data[1]}" if data[0] == "net" else data[1]["function"]


def revision_moves(args, layout):
    """Revision buffers whose tie net differs between the patched module and the layout."""
    text = open(args.revision_rtl).read()
    wanted = {}
    for instance, net in re.findall(r"BUFx\w+\s+(u_bit\d+)\s*\(\s*\.A\s*\(\s*(tie_high|tie_low)\s*\)", text):
        wanted[instance] = net
    if len(wanted) != 8:
        raise MapError(f"{args.revision_rtl} gives the tie of {len(wanted)} revision buffers, not 8")
    ties = {}
    for kind, pin in (("tie_high", "H"), ("tie_low", "L")):
        name = f"{args.revision_instance}.u_{kind}"
        if name not in layout.cells:
            raise MapError(f"no cell {name} in the layout")
        ties[kind] = layout.cells[name][1][pin]
    moves = []
    for instance, net in sorted(wanted.items()):
        name = f"{args.revision_instance}.{instance}"
        if name not in layout.cells:
            raise MapError(f"no cell {name} in the layout")
        current = layout.cells[name][1]["A"]
        if current not in ties.values():
            raise MapError(f"{name} reads {current}, neither tie net")
        if current != ties[net]:
            moves.append((name, "A", current, ties[net]))
    return moves


def tcl_word(text):
    return "{" + str(text) + "}"


def write_tcl(args, plan, cells, moves, revision):
    with open(args.output, "w") as out:
        print("# generated by scripts/eco_spares.py from the released and the patched netlists", file=out)
        print(f"set eco_prefix {args.prefix}", file=out)
        print(f"set eco_register_distance {plan['register_distance_um']}", file=out)
        print("set eco_cells {", file=out)
        for cell in cells:
            kinds = " ".join("{" + " ".join([name, master, output,
                                             "{" + " ".join(f"{pin} {choice}" for pin, choice in sorted(pins.items()))
                                             + "}"]) + "}"
                             for name, master, output, pins in cell["kinds"])
            inputs = " ".join("{" + f"{kind} {tcl_word(name)}" + "}" for kind, name in cell["inputs"])
            joins = " ".join(tcl_word(name) for name in cell["joins"])
            print(f"    {{{cell['id']} {{{kinds}}} {{{inputs}}} {{{joins}}} {tcl_word(cell.get('clock', ''))}}}",
                  file=out)
        print("}", file=out)
        print("set eco_moves {", file=out)
        for gate, pin, net, cell_id in moves:
            print(f"    {{{tcl_word(gate)} {pin} {tcl_word(net)} {cell_id}}}", file=out)
        print("}", file=out)
        print("set eco_revision {", file=out)
        for instance, pin, before, after in revision:
            print(f"    {{{tcl_word(instance)} {pin} {tcl_word(before)} {tcl_word(after)}}}", file=out)
        print("}", file=out)


if __name__ == "__main__":
    main()
