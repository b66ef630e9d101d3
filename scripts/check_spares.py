#!/usr/bin/env python3
"""Holds a level's final layout to its spare plan and writes the spare map."""

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import BUFFERS, INVERTERS, ChainTracer, CheckError, Design, kit_lefs, read_lefs  # noqa: E402

SPARE = re.compile(r"^spare_(\d{2})_(.+)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
USED_SPARE = re.compile(r"^spare_(\d{2})_(.+)_(\d+)$")
HIGH_NET = re.compile(r"^spare_(\d{2})_high$")
MAP_FIELDS = ["instance", "kind", "master", "x_um", "y_um", "orientation", "level", "group", "use"]
RECORD_FIELDS = ["logic", "spare", "master", "group", "distance_um", "joins"]
REVISION_BITS = 8
LOG_FAULTS = 20


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, faults, detail):
        if faults:
            for fault in faults:
                self.lines.append(f"FAIL {name}: {fault}")
            self.failed += 1
        else:
            self.lines.append(f"PASS {name}: {detail}")

    def info(self, name, detail):
        self.lines.append(f"INFO {name}: {detail}")


class Spare:
    def __init__(self, name, group, kind, master):
        self.name = name
        self.group = group
        self.kind = kind
        self.master = master


class Use:
    def __init__(self, logic, master, group, distance, joins):
        self.logic = logic
        self.master = master
        self.group = group
        self.distance = distance
        self.joins = joins


def read_used(path):
    """The change's record of used spares, by spare. Any line that is not the
    header or a whole row stops the check."""
    if not os.path.exists(path):
        raise CheckError(f"no used-spare record {path}")
    lines = open(path).read().splitlines()
    where = os.path.basename(path)
    if not lines or lines[0].split("\t") != RECORD_FIELDS:
        raise CheckError(f"{where} line 1 is not the header {' '.join(RECORD_FIELDS)}")
    used = {}
    logic_line = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(RECORD_FIELDS):
            raise CheckError(f"{where} line {number} does not parse: {len(fields)} fields, not {len(RECORD_FIELDS)}")
        logic, spare, master, group, distance, joins = fields
        match = USED_SPARE.match(spare)
        if not re.fullmatch(r"\S+", logic) or not match or not re.fullmatch(r"\S+", master):
            raise CheckError(f"{where} line {number} does not parse: no logic, spare or master in '{line}'")
        if not re.fullmatch(r"\d+", group) or int(group) != int(match.group(1)):
            raise CheckError(f"{where} line {number} does not parse: group '{group}' for {spare}")
        try:
            distance = float(distance)
        except ValueError:
            raise CheckError(f"{where} line {number} does not parse: distance '{distance}'")
        registers = joins.split(",") if joins else []
        if "" in registers or distance < 0:
            raise CheckError(f"{where} line {number} does not parse: distance or joins in '{line}'")
        if spare in used:
            raise CheckError(f"{where} line {number} names {spare} again, after {used[spare].logic}")
        if logic in logic_line:
            raise CheckError(f"{where} line {number} names {logic} again, after line {logic_line[logic]}")
        logic_line[logic] = number
        used[spare] = Use(logic, master, int(group), distance, registers)
    return used


def read_plan(path):
    if not os.path.exists(path):
        raise CheckError(f"no spare plan {path}")
    plan = json.load(open(path))
    for key in ("pitch_um", "groups", "register_distance_um", "ties", "cells"):
        if key not in plan:
            raise CheckError(f"{path} has no {key}")
    return plan


def planned_spares(plan, groups):
    """Every spare that the plan asks for in the given groups, by name."""
    expected = {}
    for group in groups:
        prefix = f"spare_{group:02d}_"
        expected[prefix + "tie_high"] = Spare(prefix + "tie_high", group, "tie_high", plan["ties"]["high"])
        expected[prefix + "tie_low"] = Spare(prefix + "tie_low", group, "tie_low", plan["ties"]["low"])
        for cell in plan["cells"]:
            for index in range(cell["count"]):
                name = f"{prefix}{cell['name']}_{index}"
                expected[name] = Spare(name, group, cell["name"], cell["master"])
    return expected


def check_count(results, design, plan):
    """Spares present against the plan, by name and by master. The other
    checks take every spare that the layout has, in whatever group."""
    faults = []
    planned = plan["groups"]
    if not isinstance(planned, int) or isinstance(planned, bool) or planned < 1:
        faults.append(f"the plan gives {planned} groups, so no count can be checked")
        planned = 0
    present = {int(match.group(1)) for match in map(SPARE.match, design.components) if match}
    known = planned_spares(plan, present | set(range(planned)))
    found = {}
    for name, (master, _) in sorted(design.components.items()):
        if not name.startswith("spare_"):
            continue
        if name not in known:
            faults.append(f"{name} ({master}) is not a spare of the plan")
            continue
        found[name] = known[name]
        if master != known[name].master:
            faults.append(f"{name} is a {master}, the plan has {known[name].master}")
        if planned and known[name].group >= planned:
            faults.append(f"{name} is in group {known[name].group:02d}, beyond the plan's {planned} groups")

    expected = planned_spares(plan, range(planned))
    for name in sorted(set(expected) - set(design.components)):
        faults.append(f"{name} ({expected[name].master}) is missing")
    by_master = {}
    for spare in expected.values():
        count, placed = by_master.get(spare.master, (0, 0))
        by_master[spare.master] = (count + 1, placed + (design.components.get(spare.name, ("",))[0] == spare.master))
    for master, (count, placed) in sorted(by_master.items()):
        if placed != count:
            faults.append(f"{placed} of {count} planned {master}")
    results.check("spare count", faults,
                  f"{len(found)} spares in {planned} groups, each master as planned "
                  f"({', '.join(f'{count} {master}' for master, (count, _) in sorted(by_master.items()))})")
    return found


def check_placement(results, design, spares, status):
    faults = []
    for name in sorted(spares):
        if design.status[name] != status:
            faults.append(f"{name} is {design.status[name]}, not {status}")
    results.check("spare placement", faults, f"all {len(spares)} spares {status}")


def pins_of(design, masters, name, direction):
    master = masters.get(design.components[name][0])
    if master is None:
        raise CheckError(f"no LEF for {design.components[name][0]} ({name})")
    return [pin for pin, kind in master.directions.items() if kind == direction]


def loads_of(design, name, pin):
    net = design.net_of.get((name, pin))
    if net is None:
        return []
    return [f"{inst}/{other}" if inst != "PIN" else f"port {other}"
            for inst, other in design.nets[net] if (inst, other) != (name, pin)]


def is_free(design, masters, name, spare):
    low = f"spare_{spare.group:02d}_low"
    if any(design.net_of.get((name, pin)) != low for pin in pins_of(design, masters, name, "INPUT")):
        return False
    return not any(loads_of(design, name, pin) for pin in pins_of(design, masters, name, "OUTPUT"))


def check_used(results, design, masters, spares, used):
    faults = []
    for name, use in sorted(used.items()):
        if name not in design.components:
            faults.append(f"the record names {name} ({use.logic}), which is not in the layout")
        elif name not in spares:
            faults.append(f"the record names {name} ({use.logic}), which is not a spare of the plan")
        elif design.components[name][0] != use.master:
            faults.append(f"the record gives {name} as {use.master}, the layout has {design.components[name][0]}")
        elif is_free(design, masters, name, spares[name]):
            faults.append(f"{name} ({use.logic}) is named in the record but still free")
    results.check("used spares", faults,
                  f"{len(used)} of {len(spares)} spares used, each named in the record and connected")
    if not faults:
        for name, use in sorted(used.items(), key=lambda item: (item[1].group, item[0])):
            results.info("used spare", f"{name} ({use.master}, group {use.group:02d}) carries {use.logic}, "
                                       f"{use.distance:.1f} um from {', '.join(use.joins) or 'no register'}")


def check_ties(results, design, masters, spares, used=None):
    """Every input of a free spare on its own group's tie-low net, which that
    group's TIELO alone drives; every output open or on a net without another
    pin. A used spare's inputs are connected, and a used register keeps SE
    and SI on the tie-low net."""
    input_faults = []
    output_faults = []
    inputs = 0
    used_inputs = 0
    unnamed = "" if used is None else " (not in the record of used spares)"
    for name, spare in sorted(spares.items()):
        low = f"spare_{spare.group:02d}_low"
        if used is not None and name in used:
            register = "SI" in pins_of(design, masters, name, "INPUT")
            for pin in pins_of(design, masters, name, "INPUT"):
                used_inputs += 1
                net = design.net_of.get((name, pin))
                if net is None:
                    input_faults.append(f"{name}/{pin} is floating")
                elif register and pin in ("SE", "SI") and net != low:
                    input_faults.append(f"{name}/{pin} of a used register is on {net}, not on its group's {low}")
            continue
        for pin in pins_of(design, masters, name, "INPUT"):
            inputs += 1
            net = design.net_of.get((name, pin))
            if net is None:
                input_faults.append(f"{name}/{pin} is floating{unnamed}")
            elif net != low:
                input_faults.append(f"{name}/{pin} is on {net}, not on its group's {low}{unnamed}")
        if spare.kind == "tie_low" or (spare.kind == "tie_high" and used is not None):
            continue
        for pin in pins_of(design, masters, name, "OUTPUT"):
            others = loads_of(design, name, pin)
            if others:
                listed = ", ".join(others[:4]) + (f" and {len(others) - 4} more" if len(others) > 4 else "")
                output_faults.append(f"{name}/{pin} drives {design.net_of[(name, pin)]} to {listed}{unnamed}")

    groups = sorted({spare.group for spare in spares.values()})
    for group in groups:
        low = f"spare_{group:02d}_low"
        tie = f"spare_{group:02d}_tie_low"
        if low not in design.nets:
            if tie in spares:
                input_faults.append(f"no net {low}")
            continue
        drivers = []
        strangers = []
        for inst, pin in design.nets[low]:
            if inst == "PIN":
                drivers.append(f"port {pin}")
                continue
            direction = masters[design.components[inst][0]].directions.get(pin, "") \
                if design.components[inst][0] in masters else "OUTPUT"
            if direction != "INPUT":
                drivers.append(f"{inst}/{pin}")
            match = SPARE.match(inst)
            if not match or int(match.group(1)) != group:
                strangers.append(f"{inst}/{pin}")
        if drivers != [f"{tie}/L"]:
            input_faults.append(f"{low} is driven by {', '.join(drivers) or 'nothing'}, not by {tie}/L alone")
        strangers = [pin for pin in strangers if pin not in drivers]
        if strangers:
            input_faults.append(f"{low} also reaches {', '.join(strangers[:4])}"
                                + (f" and {len(strangers) - 4} more" if len(strangers) > 4 else ""))
    if used is None:
        results.check("spare inputs", input_faults,
                      f"{inputs} inputs, each on its group's tie-low net, driven by that group's TIELO alone")
        results.check("spare outputs", output_faults, "every output open or on a net of its own")
        return
    results.check("spare inputs", input_faults,
                  f"{inputs} inputs of free spares, each on its group's tie-low net, driven by that group's "
                  f"TIELO alone, and {used_inputs} inputs of {len(used)} used spares, none floating")
    results.check("spare outputs", output_faults, "every output of a free spare open or on a net of its own")


def check_high_nets(results, design, masters, spares, used):
    """A group's tie-high output is open or drives its group's high net, whose
    loads are used spares of that group alone."""
    faults = []
    nets = {f"spare_{spare.group:02d}_high" for spare in spares.values() if spare.kind == "tie_high"}
    nets |= {net for net in design.nets if HIGH_NET.match(net)}
    for name, spare in sorted(spares.items()):
        if spare.kind != "tie_high":
            continue
        for pin in pins_of(design, masters, name, "OUTPUT"):
            net = design.net_of.get((name, pin))
            if net is not None and net != f"spare_{spare.group:02d}_high":
                faults.append(f"{name}/{pin} drives {net}, not its group's spare_{spare.group:02d}_high")
    driven = 0
    loads = 0
    for net in sorted(nets):
        if net not in design.nets:
            continue
        group = int(HIGH_NET.match(net).group(1))
        tie = f"spare_{group:02d}_tie_high"
        drivers = []
        for inst, pin in design.nets[net]:
            if inst == "PIN":
                drivers.append(f"port {pin}")
                continue
            master = design.components[inst][0]
            direction = masters[master].directions.get(pin, "") if master in masters else "OUTPUT"
            if direction != "INPUT":
                drivers.append(f"{inst}/{pin}")
                continue
            loads += 1
            match = SPARE.match(inst)
            if inst not in used or not match or int(match.group(1)) != group:
                faults.append(f"{net} reaches {inst}/{pin}, which is not a used spare of group {group:02d}")
        driven += 1
        if drivers != [f"{tie}/H"]:
            faults.append(f"{net} is driven by {', '.join(drivers) or 'nothing'}, not by {tie}/H alone")
    detail = "no tie-high output drives a net"
    if driven:
        detail = (f"{driven} tie-high nets with {loads} inputs, each driven by its group's TIEHI "
                  f"and loading used spares of that group alone")
    results.check("spare tie-high nets", faults, detail)


def trace_nets(design, masters, start_nets, through):
    """Nets that the start nets reach through the cells that through() accepts."""
    reached = set()
    pending = [net for net in start_nets if net]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" or design.components[inst][0] not in masters:
                continue
            master = design.components[inst][0]
            if masters[master].directions.get(pin) != "INPUT" or not through(master, pin):
                continue
            for output in pins_of(design, masters, inst, "OUTPUT"):
                pending.append(design.net_of.get((inst, output)))
    return reached


def clock_nets(design, masters, ports):
    """The nets that the DEF marks as clock nets and the tree of every clock port."""
    marked = {net for net, use in design.net_use.items() if use == "CLOCK"}
    missing = [port for port in ports if port not in design.port_net]
    if missing:
        raise CheckError(f"{design.name} has no clock port {', '.join(missing)}")
    tree = trace_nets(design, masters, [design.port_net[port] for port in ports],
                      lambda master, pin: bool(BUFFERS.match(master) or INVERTERS.match(master)
                                               or (CLOCK_GATE.match(master) and pin == "CLK")))
    return marked | tree


def read_chain_report(path):
    if not os.path.exists(path):
        raise CheckError(f"no chain report {path}")
    lengths = {}
    for line in open(path):
        match = re.match(r"^chain (\d+): (\d+) cells", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def check_clock_and_scan(results, design, masters, spares, args, blocks, used=None):
    clocks = clock_nets(design, masters, args.clock_port)
    clock_faults = []
    clocked = 0
    unnamed = "" if used is None else " (not in the record of used spares)"
    for name in sorted(spares):
        named = used is not None and name in used
        hint = "" if named else unnamed
        register = REGISTER.match(design.components[name][0])
        for pin in pins_of(design, masters, name, "INPUT") + pins_of(design, masters, name, "OUTPUT"):
            net = design.net_of.get((name, pin))
            if net not in clocks:
                continue
            if named and register and pin == "CLK":
                clocked += 1
            else:
                clock_faults.append(f"{name}/{pin} is on clock net {net}{hint}")
    detail = f"no spare pin on any of {len(clocks)} clock nets (from {', '.join(args.clock_port)})"
    if used is not None:
        detail += f" but the clock pins of {clocked} used registers"
    results.check("spares off the clock", clock_faults, detail)

    # the chains as the layout has them, held to the flow's own report
    scan_faults = []
    tracer = ChainTracer(design, masters, blocks)
    chains = []
    for number in range(args.chains):
        try:
            chains.append(tracer.trace(number))
        except CheckError as error:
            scan_faults.append(str(error))
    by_number = {chain.number: chain for chain in chains}
    for entry in args.chain_report:
        block, path = entry.split("=", 1) if "=" in entry else ("", entry)
        for number, length in read_chain_report(path).items():
            numbers = [copy * 4 + number for copy in range(args.block_copies)] if block else [number]
            for level_number in numbers:
                chain = by_number.get(level_number)
                if chain is not None and chain.length != length:
                    scan_faults.append(f"chain {level_number} has {chain.length} cells, "
                                       f"the flow reported {length} in {os.path.basename(path)}")

    chain_of = {}
    chain_nets = {}
    for chain in chains:
        for element in chain.elements:
            if "/" in element:
                continue
            chain_of[element] = chain.number
            net = design.net_of.get((element, "SI" if element in chain.cells else "D"))
            if net:
                chain_nets[net] = chain.number
            for pin in pins_of(design, masters, element, "OUTPUT"):
                net = design.net_of.get((element, pin))
                if net:
                    chain_nets[net] = chain.number
    enable = trace_nets(design, masters, [design.port_net.get(args.scan_enable)],
                        lambda master, pin: bool(BUFFERS.match(master) or INVERTERS.match(master)))
    # a used spare's data pins are the change's logic and may read a chain's nets
    for name in sorted(spares):
        named = used is not None and name in used
        hint = "" if named else unnamed
        if name in chain_of:
            scan_faults.append(f"{name} is on scan chain {chain_of[name]}{hint}")
        for pin in ("SI", "SE", "D", "QN", "Q"):
            net = design.net_of.get((name, pin))
            if net in chain_nets and not (named and pin in ("D", "QN", "Q")):
                scan_faults.append(f"{name}/{pin} is on {net} of scan chain {chain_nets[net]}{hint}")
            elif net in enable:
                scan_faults.append(f"{name}/{pin} is on the scan enable net {net}{hint}")
    length = sum(chain.length for chain in chains)
    results.check("spares off the scan chains", scan_faults,
                  f"{len(chains)} chains of {length} cells as reported by the flow, none through a spare, "
                  f"no spare on the scan enable")


def box_of(design, masters, name):
    master, placed = design.components[name]
    if placed is None:
        return None
    x, y, orientation = placed
    width, height = masters[master].width, masters[master].height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_distance(results, design, masters, spares, plan):
    """Manhattan distance from the centre of every register to the centre of
    the nearest group, where a group's centre is the middle of the box
    around its cells."""
    limit = plan["register_distance_um"]
    boxes = {}
    for name, spare in spares.items():
        box = box_of(design, masters, name)
        if box is None:
            continue
        if spare.group in boxes:
            old = boxes[spare.group]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        boxes[spare.group] = box
    centres = [((x1 + x2) / 2, (y1 + y2) / 2, group) for group, (x1, y1, x2, y2) in sorted(boxes.items())]
    faults = []
    registers = 0
    worst = (0.0, "", -1)
    for name, (master, placed) in sorted(design.components.items()):
        if not REGISTER.match(master) or name.startswith("spare_"):
            continue
        registers += 1
        box = box_of(design, masters, name)
        if box is None:
            faults.append(f"register {name} is not placed")
            continue
        if not centres:
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, group = min((abs(x - cx) + abs(y - cy), group) for cx, cy, group in centres)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > limit:
            faults.append(f"register {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest "
                          f"group {group:02d}, limit {limit:g} um")
    if not centres:
        faults.append(f"no placed group for {registers} registers")
    results.check("register distance", faults,
                  f"{registers} registers, farthest {worst[1]} at {worst[0]:.2f} um from group {worst[2]:02d} "
                  f"(Manhattan, cell centre to group centre), limit {limit:g} um")


def check_metal_revision(results, design, masters, prefix, expected, status):
    """The tie and bit cells are placed in one row, abutting and fixed, each
    bit's buffer on one of the two tie nets and driving a load."""
    cells = {"u_tie_high": "TIEHI", "u_tie_low": "TIELO"}
    cells.update({f"u_bit{bit}": "BUF" for bit in range(REVISION_BITS)})
    faults = []
    placed = []
    for cell, kind in cells.items():
        name = f"{prefix}.{cell}"
        if name not in design.components:
            faults.append(f"{name} is missing")
            continue
        master, where = design.components[name]
        if not master.startswith(kind):
            faults.append(f"{name} is a {master}, not a {kind} cell")
        if design.status[name] != status:
            faults.append(f"{name} is {design.status[name]}, not {status}")
        if where is not None and master in masters:
            placed.append((where[0], where[1], masters[master].width, name))
    if len({round(y, 3) for _, y, _, _ in placed}) > 1:
        faults.append("the cells stand in rows at " + ", ".join(sorted({f"{y:.3f}" for _, y, _, _ in placed})) + " um")
    elif placed:
        placed.sort()
        for (x, _, width, name), (next_x, _, _, next_name) in zip(placed, placed[1:]):
            if abs(x + width - next_x) > 0.001:
                faults.append(f"{next_name} is {next_x - x - width:.3f} um from {name}, not beside it")

    value = 0
    high = design.net_of.get((f"{prefix}.u_tie_high", "H"))
    low = design.net_of.get((f"{prefix}.u_tie_low", "L"))
    for bit in range(REVISION_BITS):
        name = f"{prefix}.u_bit{bit}"
        if name not in design.components:
            continue
        net = design.net_of.get((name, "A"))
        if net is not None and net == high:
            value |= 1 << bit
        elif net is None or net != low:
            faults.append(f"{name}/A is on {net}, on neither tie net")
        output = design.net_of.get((name, "Y"))
        if output is None or len(design.nets[output]) < 2:
            faults.append(f"{name}/Y drives nothing")
    if expected is not None and not faults and value != expected:
        faults.append(f"the cells read 0x{value:02x}, the release expects 0x{expected:02x}")
    where = f"at y {placed[0][1]:.3f} um from x {placed[0][0]:.3f} um" if placed else ""
    results.check("metal revision cells", faults,
                  f"{len(cells)} cells of {prefix} {status} in one row {where}, reading 0x{value:02x}")


def write_map(path, design, spares, level, used):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        # the use column only where a change has used spares, so that a base's map keeps its form
        writer.writerow(MAP_FIELDS if used is not None else MAP_FIELDS[:-1])
        for name, spare in sorted(spares.items(), key=lambda item: (item[1].group, item[0])):
            master, placed = design.components[name]
            x, y, orientation = placed if placed else (None, None, "")
            row = [name, spare.kind, master, "" if x is None else f"{x:.3f}",
                   "" if y is None else f"{y:.3f}", orientation, level, f"{spare.group:02d}"]
            if used is not None:
                row.append(used[name].logic if name in used else "")
            writer.writerow(row)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--spares", required=True, help="the level's spare plan (spares.json)")
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder, for the cells' LEF")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block on the chains")
    parser.add_argument("--chains", type=int, required=True, help="number of scan ports")
    parser.add_argument("--chain-report", action="append", default=[],
                        help="the flow's chain report, or BLOCK=report for a block's chains")
    parser.add_argument("--block-copies", type=int, default=8)
    parser.add_argument("--clock-port", action="append", required=True)
    parser.add_argument("--scan-enable", default="test_scan_en")
    parser.add_argument("--status", default="FIXED", help="placement status of every spare in the DEF")
    parser.add_argument("--metal-revision", help="instance of the metal revision cells, such as u_apb.u_metal_revision")
    parser.add_argument("--revision", help="low byte that the metal revision cells must read, such as 0x03")
    parser.add_argument("--used", help="the change's record of used spares (tab-separated), from its layout stage")
    parser.add_argument("--map", required=True, help="spare map to write (CSV)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = Results()
    spares = {}
    used = None
    design = None
    try:
        plan = read_plan(args.spares)
        if args.used:
            used = read_used(args.used)
        masters = read_lefs(kit_lefs(args.kit))
        design = Design(args.def_file)
        if design.name != args.level:
            raise CheckError(f"{args.def_file} holds {design.name}, not {args.level}")
        blocks = {}
        for entry in args.block:
            master, path = entry.split("=", 1)
            blocks[master] = Design(path)

        spares = check_count(results, design, plan)
        check_placement(results, design, spares, args.status)
        if used is not None:
            check_used(results, design, masters, spares, used)
        check_ties(results, design, masters, spares, used)
        if used is not None:
            check_high_nets(results, design, masters, spares, used)
        check_clock_and_scan(results, design, masters, spares, args, blocks, used)
        check_distance(results, design, masters, spares, plan)
        if args.metal_revision:
            expected = int(args.revision, 0) if args.revision else None
            check_metal_revision(results, design, masters, args.metal_revision, expected, args.status)
    except CheckError as error:
        results.check("inputs", [str(error)], "")

    if os.path.exists(args.map):
        os.remove(args.map)
    if design is not None and not results.failed:
        write_map(args.map, design, spares, args.level, used)
        results.info("spare map", f"{len(spares)} spares written to {os.path.basename(args.map)}"
                     + (f", {len(used)} of them used" if used is not None else ""))
    passed = sum(1 for line in results.lines if line.startswith("PASS"))
    results.lines.append(f"check_spares {args.level}: {passed} passed, {results.failed} failed")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(results.lines) + "\n")

    # the report lists every fault, the log the first of each check
    shown = {}
    for line in results.lines:
        key = line.split(":", 1)[0]
        shown[key] = shown.get(key, 0) + 1
        if shown[key] <= LOG_FAULTS:
            print(line)
        elif shown[key] == LOG_FAULTS + 1:
            print(f"{key}: more in {args.report}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
