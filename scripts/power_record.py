#!/usr/bin/env python3
"""Power at the workload and cells added after synthesis, from the sign-off runs of the push tile and the engine.

Prints reStructuredText tables. Each run folder must hold the sign-off's report.json, power/instances.tsv,
power/clocks.log, power/power.tcl, activity/activity.tcl and layout/final.v and final.def.
"""

import argparse
import collections
import json
import os
import re
import sys

import added_cells
import design_units
import gate_netlist
from gate_netlist import NetlistError

# the specification's estimates of the macros' own power, in mW
MACRO_ESTIMATE_MW = {"fakeram_256x128": 8.0, "fakeregfile_64x64": 3.0}
MACRO_ACCESS_PINS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
PIPELINE_UNITS = ("gather", "Boris rotation", "position update", "current split", "deposit", "multiplier array",
                  "pipeline schedule and records")
LOW_LAYERS = ("M2", "M3", "M4")


def mw(watts):
    return watts * 1e3


def figure(value, digits=3):
    return f"{value:,.{digits}f}"


def table(title, headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule]
    lines.append("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in cells:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines) + "\n")


class Level:
    """One sign-off run: its figures, netlist, instance power, groups and activity."""

    def __init__(self, run):
        self.run = run
        path = os.path.join(run, "report.json")
        if not os.path.exists(path):
            raise NetlistError(f"no {path}")
        self.figures = json.load(open(path))["figures"]
        self.libraries = gate_netlist.liberty_files(run)
        directions = gate_netlist.read_liberty(self.libraries)
        self.netlist = gate_netlist.read_netlist(os.path.join(run, "layout", "final.v"), directions)
        self.module = self.netlist.module
        self.power = gate_netlist.read_instance_power(run)
        self.groups, self.clocks = gate_netlist.read_clock_groups(run)
        self.activity = gate_netlist.read_activity(os.path.join(run, "activity", "activity.tcl"))
        self.macros = {name for name, cell in self.netlist.cells.items() if directions[cell].get("") == "macro"}
        self.cycles = 1.0 / self.clocks["clk"][0]

        listed = {name for name, row in self.power.items() if not gate_netlist.PHYSICAL.match(row[0])}
        if listed != set(self.netlist.cells):
            differing = sorted(listed ^ set(self.netlist.cells))[:5]
            raise NetlistError(f"{run}: instances.tsv and final.v list different cells, such as {differing}")
        self.origins = {name: gate_netlist.cell_origin(name, cell) for name, cell in self.netlist.cells.items()}
        self.spares = {name for name, origin in self.origins.items() if origin[1] == "spare cells"}
        self.registers = {name for name in self.groups["sequential"] if name not in self.macros | self.spares}
        self.clock_cells = set(self.groups["clock"])
        self.output = {}
        for name in self.registers:
            pins = [pin for pin in self.netlist.pins[name] if self.netlist.direction(name, pin) == "output"]
            if len(pins) != 1:
                raise NetlistError(f"register {name} has the outputs {pins}, and one is read")
            self.output[name] = pins[0]

    def toggles(self, instance, pin):
        if (instance, pin) not in self.activity:
            raise NetlistError(f"{self.run}: no activity for {instance}/{pin}")
        return self.activity[(instance, pin)][0]

    def probability(self, instance, pin):
        if (instance, pin) not in self.activity:
            raise NetlistError(f"{self.run}: no activity for {instance}/{pin}")
        return self.activity[(instance, pin)][1]

    def total(self, names, column=4):
        return sum(self.power[name][column] for name in sorted(names))

    def kind(self, name):
        _, added = self.origins[name]
        if name in self.macros:
            return "macros"
        if name in self.registers:
            return "registers"
        if name in self.clock_cells:
            return "clock tree"
        if added in ("hold cells", "repair buffers"):
            return "repair and hold"
        return "logic"


def single_input(level, name):
    return name not in level.macros and name not in level.registers and len(level.netlist.input_pins(name)) == 1


def port_registers(level):
    """Registers fed by an input port, or feeding an output port, through buffers and inverters alone."""
    netlist = level.netlist
    found = set()
    for port, direction in netlist.ports.items():
        if port in ("clk", "pclk") or port.startswith("test_"):
            continue
        if direction == "input":
            pending = [netlist.port_nets[port]]
            while pending:
                for load, pin in netlist.nets[pending.pop()].loads:
                    if load in level.registers and pin == "D":
                        found.add(load)
                    elif load and single_input(level, load):
                        pending.extend(netlist.output_nets(load))
            continue
        net = netlist.nets[netlist.port_nets[port]]
        while net.driver and net.driver[0]:
            driver = net.driver[0]
            if driver in level.registers:
                found.add(driver)
                break
            if not single_input(level, driver):
                break
            net = netlist.nets[netlist.input_pins(driver)[0][1]]
    return found


class Units:
    """Each cell's power shared out to the units of its level."""

    def __init__(self, level):
        self.level = level
        self.placed = {}
        for name in level.netlist.cells:
            origin, _ = level.origins[name]
            if origin == "synthesized" and not re.match(r"^_\d+_$", name):
                self.placed[name] = design_units.cell_unit(level.module, name)
        if level.module == "pic_engine":
            for name in port_registers(level):
                self.placed[name] = "port registers"
        self.shares = gate_netlist.attribute(level.netlist, self.placed, self.pin_unit)

    def pin_unit(self, instance, pin):
        return design_units.pin_unit(self.level.module, self.placed, self.level.macros, instance, pin)

    def share(self, name):
        if name in self.placed:
            return {self.placed[name]: 1.0}
        if name in self.level.spares:
            return {"spare cells": 1.0}
        return self.shares[name] or {"drives nothing": 1.0}

    def split(self, names, value):
        result = collections.Counter()
        for name in names:
            for unit, share in self.share(name).items():
                result[unit] += share * value(name)
        return result


def register_clock_energy(level):
    """Energy a clock cycle that each register type takes at its clock pin alone.

    A register whose other pins never toggled in the workload draws internal power from its clock alone,
    so its type's energy is measured there. Types without such a register are scaled from the most common
    measured type by the Liberty energy of the clock pin.
    """
    idle = collections.defaultdict(list)
    for name in sorted(level.registers):
        clock = level.toggles(name, "CLK")
        pins = [pin for pin in level.netlist.pins[name] if pin != "CLK"]
        if clock and not sum(level.activity.get((name, pin), (0.0, 0.0))[0] for pin in pins):
            idle[level.netlist.cells[name]].append(level.power[name][1] / (clock / 2))
    if not idle:
        raise NetlistError(f"{level.run}: no register held still through the workload, so no clock energy")
    reference = max(idle, key=lambda cell: len(idle[cell]))
    types = {level.netlist.cells[name] for name in level.registers}
    liberty = gate_netlist.read_pin_energy(level.libraries, types | {reference})
    measured = sum(idle[reference]) / len(idle[reference])
    energy = {}
    source = {}
    for cell in types:
        if cell in idle:
            energy[cell] = sum(idle[cell]) / len(idle[cell])
            source[cell] = f"{len(idle[cell])} still register{'s' if len(idle[cell]) > 1 else ''}"
        else:
            energy[cell] = measured * liberty[cell]["CLK"][0] / liberty[reference]["CLK"][0]
            source[cell] = f"{reference}, scaled by Liberty"
    return energy, source


def clock_source(level, name):
    """The clock gate ahead of a register, or '' where its clock comes straight from a port."""
    net = level.netlist.nets[level.netlist.pins[name]["CLK"]]
    for _ in range(64):
        driver = net.driver
        if not driver or not driver[0]:
            return ""
        if level.netlist.cells[driver[0]].startswith("ICG"):
            return driver[0]
        inputs = level.netlist.input_pins(driver[0])
        if len(inputs) != 1:
            raise NetlistError(f"the clock of {name} passes {driver[0]}, which is not a buffer")
        net = level.netlist.nets[inputs[0][1]]
    raise NetlistError(f"the clock of {name} is more than 64 cells deep")


def check_table(level, tile_power_mw):
    total = [sum(row[column] for row in level.power.values()) for column in (1, 2, 3, 4)]
    estimate = sum(MACRO_ESTIMATE_MW.get(level.netlist.cells[name], tile_power_mw) for name in level.macros)
    combinational = set(level.netlist.cells) - level.macros - level.registers - level.clock_cells
    recomputed = [
        ("power_mw", mw(total[3]) + estimate, "every instance, and the macros' figure"),
        ("internal_power_mw", mw(total[0]), "every instance"),
        ("switching_power_mw", mw(total[1]), "every instance"),
        ("leakage_power_mw", mw(total[2]), "every instance"),
        ("clock_power_mw", mw(level.total(level.clock_cells)), "cells that drive a clock"),
        ("sequential_power_mw", mw(level.total(level.registers)), "registers without the macros"),
        ("combinational_power_mw", mw(level.total(combinational)), "all other cells"),
        ("macro_power_mw", mw(level.total(level.macros)) + estimate, "macro instances, and the macros' figure"),
    ]
    rows = []
    for key, value, source in recomputed:
        reported = level.figures[key]
        rows.append([f"``{key}``", figure(reported), figure(value), f"{reported - value:+.1e}", source])
    table(f"Sign-off figures of {level.module} recomputed",
          ["figure", "report.json mW", "recomputed mW", "difference", "sum over instances.tsv of"], rows)
    return estimate


def group_table(level, estimate, label):
    groups = [
        ("clock network", level.clock_cells),
        ("registers", level.registers),
        ("combinational", set(level.netlist.cells) - level.macros - level.registers - level.clock_cells),
    ]
    if level.module == "push_tile":
        groups.append(("SRAM macros, Liberty", level.macros))
    rows = []
    sums = [0.0] * 4
    for name, members in groups:
        values = [mw(level.total(members, column)) for column in (1, 2, 3, 4)]
        sums = [first + second for first, second in zip(sums, values)]
        rows.append([name, f"{len(members):,}"] + [figure(value) for value in values])
    rows.append(["all cells", f"{sum(len(members) for _, members in groups):,}"] + [figure(value) for value in sums])
    rows.append([label, "", "", "", "", figure(estimate)])
    rows.append(["sign-off ``power_mw``", "", "", "", "", figure(level.figures["power_mw"])])
    table(f"Power of {level.module} by group",
          ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows)


def clock_energy_table(level, energy, source):
    count = collections.Counter(level.netlist.cells[name] for name in level.registers)
    rows = [[cell, f"{count[cell]:,}", f"{energy[cell] * 1e15:.3f}", source[cell]]
            for cell in sorted(energy, key=lambda cell: (-count[cell], cell))]
    table(f"Clock-pin energy of the registers of {level.module}",
          ["register cell", "registers", "fJ a cycle", "measured on"], rows)


def unit_table(level, units, clock_pins):
    kinds = ["registers", "logic", "clock tree", "repair and hold"]
    if level.module == "push_tile":
        kinds.append("macros")
    power = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    registers = collections.Counter()
    for name in level.netlist.cells:
        if level.module == "pic_engine" and name in level.macros:
            continue
        kind = level.kind(name)
        for unit, share in units.share(name).items():
            power[unit][kind] += share * mw(level.power[name][4])
            counts[unit] += share
            if kind == "registers":
                registers[unit] += 1
    clock = units.split(level.registers, lambda name: mw(clock_pins[name]))
    order = [unit for unit in design_units.units(level.module) if unit in power]
    order += sorted(unit for unit in power if unit not in order)
    rows = []
    for unit in order:
        rows.append([unit, f"{registers[unit]:,}", f"{counts[unit]:,.0f}", figure(power[unit]["registers"]),
                     figure(clock[unit])] + [figure(power[unit][kind]) for kind in kinds[1:]]
                    + [figure(sum(power[unit].values()))])
    totals = {kind: sum(power[unit][kind] for unit in order) for kind in kinds}
    rows.append(["total", f"{sum(registers.values()):,}", f"{sum(counts.values()):,.0f}",
                 figure(totals["registers"]), figure(sum(clock.values()))]
                + [figure(totals[kind]) for kind in kinds[1:]] + [figure(sum(totals.values()))])
    table(f"Cell power of {level.module} by unit",
          ["unit", "registers", "cells", "registers mW", "their clock pins mW"] + [f"{kind} mW" for kind in kinds[1:]]
          + ["total mW"], rows)
    return {unit: sum(power[unit].values()) for unit in order}


def macro_table(level):
    energy = gate_netlist.read_pin_energy(level.libraries, {level.netlist.cells[name] for name in level.macros})
    rows = []
    clock_power = {}
    idle = {}
    shares = {}
    for name in sorted(level.macros):
        cell = level.netlist.cells[name]
        _, internal, _, leakage, total = level.power[name]
        clocks = sorted(pin for pin, (_, is_clock) in energy[cell].items() if is_clock)
        active = []
        for pin in clocks:
            clock_power[(name, pin)] = energy[cell][pin][0] * level.toggles(name, pin)
            access = level.probability(name, MACRO_ACCESS_PINS[pin])
            idle[(name, pin)] = clock_power[(name, pin)] * (1 - access)
            shares[(name, MACRO_ACCESS_PINS[pin])] = access
            active.append(f"{MACRO_ACCESS_PINS[pin]} {100 * access:.1f}")
        if "we_in" in energy[cell]:
            shares[(name, "we_in")] = level.probability(name, "we_in")
            active.append(f"we_in {100 * shares[(name, 'we_in')]:.1f}")
        clock = sum(clock_power[(name, pin)] for pin in clocks)
        rows.append([f"``{name}``", cell, ", ".join(clocks), figure(mw(clock)), figure(mw(internal - clock)),
                     figure(mw(leakage)), figure(mw(total)), ", ".join(active),
                     figure(mw(sum(idle[(name, pin)] for pin in clocks)))])
    rows.append(["total", "", "", figure(mw(sum(clock_power.values()))),
                 figure(mw(level.total(level.macros, 1) - sum(clock_power.values()))),
                 figure(mw(level.total(level.macros, 3))), figure(mw(level.total(level.macros))), "",
                 figure(mw(sum(idle.values())))])
    table(f"SRAM macros of {level.module}, Liberty power",
          ["macro", "cell", "clock pins", "clock pins mW", "other pins mW", "leakage mW", "total mW",
           "pin high, % of cycles", "clock in cycles without access mW"], rows)
    return clock_power, idle, energy, shares


def clock_table(level, clock_pins, macro_clock):
    gates = {name for name in level.clock_cells if level.netlist.cells[name].startswith("ICG")}
    buffers = level.clock_cells - gates
    rows = [["register clock pins", f"{len(clock_pins):,}", figure(mw(sum(clock_pins.values()))),
             "internal power of the registers that their clock takes"]]
    if macro_clock:
        rows.append(["SRAM clock pins", f"{len(macro_clock):,}", figure(mw(sum(macro_clock.values()))),
                     "the macros' Liberty energy at each clock edge"])
    rows += [
        ["clock gates", f"{len(gates):,}", figure(mw(level.total(gates, 1) + level.total(gates, 3))),
         "internal and leakage power of the gates"],
        ["tree buffers", f"{len(buffers):,}", figure(mw(level.total(buffers, 1) + level.total(buffers, 3))),
         "internal and leakage power of the buffers"],
        ["clock wires", f"{len(level.clock_cells):,} nets", figure(mw(level.total(level.clock_cells, 2))),
         "switching power of the nets that gates and buffers drive"],
    ]
    total = mw(sum(clock_pins.values()) + sum(macro_clock.values()) + level.total(level.clock_cells))
    rows.append(["clock network", "", figure(total), ""])
    rows.append(["sign-off ``clock_power_mw``", "", figure(level.figures["clock_power_mw"]),
                 "gates, buffers and wires"])
    table(f"Clock network of {level.module} by kind", ["kind", "count", "mW", "counted"], rows)


def gate_table(level):
    behind = collections.defaultdict(list)
    for name in level.registers:
        behind[clock_source(level, name)].append(name)
    groups = collections.defaultdict(list)
    for name, cell in level.netlist.cells.items():
        if cell.startswith("ICG"):
            groups[re.sub(r"\d+", "N", name)].append(name)
    rows = []
    for group in sorted(groups):
        gates = groups[group]
        enable = [level.probability(gate, "ENA") for gate in gates]
        ratio = [level.toggles(gate, "GCLK") / level.toggles(gate, "CLK") for gate in gates]
        rows.append([f"``{group}``", len(gates), f"{sum(len(behind[gate]) for gate in gates):,}",
                     f"{100 * sum(enable) / len(enable):.1f}", f"{100 * min(enable):.1f} to {100 * max(enable):.1f}",
                     f"{100 * sum(ratio) / len(ratio):.1f}"])
    gated = sum(len(names) for gate, names in behind.items() if gate)
    rows.append(["behind a gate", "", f"{gated:,} of {len(level.registers):,}",
                 f"{100 * gated / len(level.registers):.1f} % of the registers", "", ""])
    table(f"Clock gates of {level.module}",
          ["gate", "gates", "registers", "ENA high, % of cycles", "range", "GCLK edges, % of CLK"], rows)


def holding_table(level, units, clock_pins):
    changes = collections.Counter()
    edges = collections.Counter()
    clock = collections.Counter()
    still = collections.Counter()
    count = collections.Counter()
    for name in sorted(level.registers):
        share = units.share(name)
        unit = max(sorted(share), key=share.get)
        rate = level.toggles(name, "CLK") / 2
        changed = level.toggles(name, level.output[name])
        changes[unit] += changed
        edges[unit] += rate
        clock[unit] += clock_pins[name]
        still[unit] += clock_pins[name] * (1 - min(1.0, changed / rate)) if rate else 0.0
        count[unit] += 1
    order = [unit for unit in design_units.units(level.module) if unit in count]
    rows = [[unit, f"{count[unit]:,}", figure(mw(clock[unit])),
             f"{100 * changes[unit] / edges[unit]:.1f}" if edges[unit] else "", figure(mw(still[unit]))]
            for unit in order]
    rows.append(["total", f"{sum(count.values()):,}", figure(mw(sum(clock.values()))),
                 f"{100 * sum(changes.values()) / sum(edges.values()):.1f}", figure(mw(sum(still.values())))])
    table(f"Registers of {level.module} clocked while holding",
          ["unit", "registers", "clock pins mW", "edges at which the output changes, %",
           "clock pins at the other edges mW"], rows)
    return still


def read_register_table(level, clock_pins, shares):
    """Collar read registers load every cycle, and hold new data only in the cycle after a read."""
    rows = []
    removable = 0.0
    for macro in sorted(level.macros):
        collar = macro.rsplit(".", 1)[0]
        names = [name for name in sorted(level.registers) if name.startswith(collar + ".read_q[")]
        if (macro, "ren_in") in shares:
            read = shares[(macro, "ren_in")]
        else:
            read = shares[(macro, "ce_in")] - shares[(macro, "we_in")]
        power = sum(clock_pins[name] for name in names)
        removable += power * (1 - read)
        rows.append([f"``{collar}.read_q``", len(names), f"{100 * read:.1f}", figure(mw(power)),
                     figure(mw(power * (1 - read)))])
    rows.append(["total", sum(row[1] for row in rows), "",
                 figure(mw(sum(clock_pins[name] for name in sorted(level.registers) if ".read_q[" in name))),
                 figure(mw(removable))])
    table(f"Collar read registers of {level.module}",
          ["register", "bits", "reads, % of cycles", "clock pins mW", "clock pins in cycles without a read mW"], rows)
    return removable


def added_table(level, classes):
    power = collections.Counter()
    count = collections.Counter()
    for name, kind in classes.items():
        power[kind] += mw(level.power[name][4])
        count[kind] += 1
    order = ["clock tree buffers", "clock tree delay buffers"]
    order += [f"hold cells {kind}" for kind in added_cells.HOLD_CLASSES]
    order += sorted(kind for kind in count if kind.startswith("repair buffers"))
    order += sorted(kind for kind in count if kind not in order)
    rows = [[kind, f"{count[kind]:,}", figure(power[kind])] for kind in order if count[kind]]
    rows.append(["added cells", f"{sum(count.values()):,}", figure(sum(power.values()))])
    table(f"Cells of {level.module} added after synthesis", ["class", "cells", "mW"], rows)
    return count, power


def repair_kind_table(level, classes):
    prefixes = ["load_slew", "rebuffer", "input", "output", "wire", "max_length"]
    count = collections.defaultdict(collections.Counter)
    power = collections.defaultdict(collections.Counter)
    for name, kind in classes.items():
        if kind.startswith("repair buffers"):
            group = kind[len("repair buffers "):]
            prefix = re.match(r"[a-z_]+?(?=\d)", name).group(0)
            count[group][prefix] += 1
            power[group][prefix] += mw(level.power[name][4])
    rows = []
    for group in sorted(count, key=lambda group: -sum(power[group].values())):
        cells = [f"{count[group][prefix]:,} / {power[group][prefix]:.3f}" if count[group][prefix] else ""
                 for prefix in prefixes]
        rows.append([group] + cells)
    rows.append(["total"] + [f"{sum(count[group][prefix] for group in count):,} / "
                             f"{sum(power[group][prefix] for group in count):.3f}" for prefix in prefixes])
    table(f"Repair buffers of {level.module} by net group",
          ["net group"] + [f"``{prefix}`` cells / mW" for prefix in prefixes], rows)


def chain_origin(classifier, driver):
    """Where the chain of a repair buffer starts: a port, a tile pin, a register, or logic behind registers."""
    instance, pin = driver
    bus = re.sub(r"\[\d+\]$", "", pin)
    if not instance:
        return f"port ``{bus}``"
    if instance in classifier.macros:
        return f"tile pin ``{bus}``"
    if instance in classifier.placed:
        return f"registers of {classifier.placed[instance]}"
    starts = classifier.startpoints(driver) or set()
    units = collections.Counter(classifier.pin_unit(*start) for start in starts)
    return f"logic after {max(sorted(units), key=units.get)}" if units else "logic"


def load_slew_table(level, classifier, classes):
    """Nets that carry load_slew buffers, by where they start, with their length and layers from the DEF."""
    netlist = level.netlist
    roots = collections.defaultdict(set)
    cells = collections.Counter()
    power = collections.Counter()
    for name, kind in classes.items():
        if name.startswith("load_slew"):
            driver = classifier.chain_source(name)
            key = (kind[len("repair buffers "):], chain_origin(classifier, driver))
            roots[key].add(netlist.driven_net(*driver))
            cells[key] += 1
            power[key] += mw(level.power[name][4])
    nets = {}
    for key in roots:
        for root in roots[key]:
            members = [root]
            pending = [root]
            while pending:
                for load, _ in netlist.nets[pending.pop()].loads:
                    if load and classifier.is_chain(load):
                        members.extend(netlist.output_nets(load))
                        pending.extend(netlist.output_nets(load))
            nets[root] = members
    _, lengths = gate_netlist.read_def(os.path.join(level.run, "layout", "final.def"),
                                       {net for members in nets.values() for net in members})
    rows = []
    for key in sorted(roots, key=lambda key: -power[key]):
        if cells[key] < 20:
            continue
        layers = collections.Counter()
        for root in roots[key]:
            for net in nets[root]:
                layers.update(lengths.get(net, {}))
        routed = sum(layers.values())
        low = sum(layers[layer] for layer in LOW_LAYERS)
        rows.append([key[0], key[1], f"{cells[key]:,}", f"{len(roots[key]):,}", f"{cells[key] / len(roots[key]):.1f}",
                     f"{routed / len(roots[key]):.0f}", f"{100 * low / routed:.0f}" if routed else "",
                     figure(power[key])])
    small = [key for key in roots if cells[key] < 20]
    rows.append(["others", f"{len(small)} origins", f"{sum(cells[key] for key in small):,}",
                 f"{sum(len(roots[key]) for key in small):,}", "", "", "", figure(sum(power[key] for key in small))])
    rows.append(["total", "", f"{sum(cells.values()):,}", f"{sum(len(nets) for nets in roots.values()):,}", "", "",
                 "", figure(sum(power.values()))])
    table(f"Nets of {level.module} with ``load_slew`` buffers",
          ["net group", "driven from", "buffers", "driver nets", "buffers a net", "routed um a net",
           "on M2 to M4, %", "mW"], rows)


def row_bus_table(level, clock_pins):
    """Each row-bus stage carries every word of the engine, where it needs only those for its column or beyond."""
    netlist = level.netlist
    locations, _ = gate_netlist.read_def(os.path.join(level.run, "layout", "final.def"), set())
    words = {}
    for row in (0, 1):
        for column in range(4):
            words[(row, column)] = 1 - level.probability(f"u_row_bus_{row}.here_valid_q[{column}]$_DFF_P_", "QN")
    every = sum(words.values())
    rows = []
    removable = 0.0
    for row in (0, 1):
        for stage in range(4):
            prefix = re.compile(rf"^u_row_bus_{row}\.(data|kind|last)_q\[{stage}\]")
            registers = [name for name in sorted(level.registers) if prefix.match(name)]
            driven = set()
            pending = [net for name in registers for net in netlist.output_nets(name)]
            while pending:
                for load, _ in netlist.nets[pending.pop()].loads:
                    if load and load not in driven and load not in level.clock_cells and single_input(level, load):
                        driven.add(load)
                        pending.extend(netlist.output_nets(load))
            data = mw(sum(level.power[name][4] - clock_pins[name] for name in registers) + level.total(driven))
            toggles = sum(level.toggles(name, level.output[name]) for name in registers)
            toggles /= len(registers) * level.cycles
            needed = sum(words[(row, column)] for column in range(stage, 4)) / every
            place = sum(locations[name][0] for name in registers) / len(registers)
            removable += data * (1 - needed)
            rows.append([row, stage, len(registers), f"{place:.0f}", len(driven), f"{toggles:.3f}",
                         f"{100 * words[(row, stage)]:.1f}", f"{100 * needed:.1f}", figure(data),
                         figure(data * (1 - needed))])
    table(f"Row-bus stages of {level.module}",
          ["row", "stage", "registers", "mean x um", "buffers and inverters", "output toggles a cycle",
           "words for its tile, % of cycles", "words needed, % of all", "power without clock pins mW",
           "for words not needed mW"], rows)
    return removable


def tile_input_table(tile, engine):
    """Row-bus words reach every tile of the engine, where the tile's own run sees only its own words.

    From each word pin, the walk takes the pin registers and every cell whose other inputs never toggled in
    the tile run, and so follows the pin's toggles one for one, up to the macro pins. Power of that cone per
    toggle in the tile run, times the toggles that the engine run adds, is the power that the sign-off's
    tile figure leaves out.
    """
    netlist = tile.netlist
    ports = [port for port, direction in netlist.ports.items()
             if direction == "input" and re.match(r"^(in_data|in_kind|in_last)", port)]
    extra = following = 0.0
    tile_toggles = engine_toggles = 0.0
    for port in ports:
        cone = set()
        pins = []
        pending = [netlist.port_nets[port]]
        while pending:
            for load, pin in netlist.nets[pending.pop()].loads:
                if not load or load in cone:
                    continue
                if load in tile.macros:
                    pins.append((load, pin))
                    continue
                still = all(not tile.activity.get((load, other), (0.0, 0.0))[0]
                            for other, _ in netlist.input_pins(load) if other != pin)
                pin_register = load in tile.registers and load.startswith("u_ingress.") and pin == "D"
                if pin_register or (load not in tile.registers and still):
                    cone.add(load)
                    pending.extend(netlist.output_nets(load))
        power = sum(tile.power[name][1] + tile.power[name][2] - tile.clock_pins.get(name, 0.0) for name in cone)
        power += sum(tile.macro_energy[netlist.cells[macro]][re.sub(r"\[\d+\]$", "", pin)][0]
                     * tile.toggles(macro, pin) for macro, pin in pins)
        own = tile.toggles("", port)
        seen = sum(engine.toggles(f"u_tile_{index}", port) for index in range(8)) / 8
        tile_toggles += own
        engine_toggles += seen
        if own:
            extra += power / own * (seen - own)
            following += power
    rows = [
        ["word pins followed", len(ports)],
        ["toggles a cycle on them, tile run", f"{tile_toggles / tile.cycles:.2f}"],
        ["toggles a cycle on them, engine run, mean of the eight tiles", f"{engine_toggles / engine.cycles:.2f}"],
        ["power of the cones in the tile run, mW", figure(mw(following))],
        ["added in each tile at the engine's activity, mW", figure(mw(extra))],
        ["added in the eight tiles, mW", figure(mw(8 * extra))],
    ]
    table("Row-bus words inside the tiles", ["figure", "value"], rows)
    return mw(extra)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tile_run", help="sign-off folder of push_tile")
    parser.add_argument("engine_run", help="sign-off folder of pic_engine")
    arguments = parser.parse_args()
    try:
        tile = Level(arguments.tile_run)
        engine = Level(arguments.engine_run)
        if (tile.module, engine.module) != ("push_tile", "pic_engine"):
            raise NetlistError(f"the runs hold {tile.module} and {engine.module}, not push_tile and pic_engine")
        print(f"Generated by ``python3 scripts/power_record.py {arguments.tile_run} {arguments.engine_run}``.\n")

        tile_estimate = check_table(tile, None)
        engine_estimate = check_table(engine, tile.figures["power_mw"])
        group_table(tile, tile_estimate, "macro estimates of the specification")
        group_table(engine, engine_estimate, f"eight push tiles at {tile.figures['power_mw']:.2f} mW each")

        for level in (tile, engine):
            energy, source = register_clock_energy(level)
            level.clock_pins = {name: min(level.power[name][1], energy[level.netlist.cells[name]]
                                          * level.toggles(name, "CLK") / 2) for name in sorted(level.registers)}
            clock_energy_table(level, energy, source)
            level.units = Units(level)
            unit_table(level, level.units, level.clock_pins)

        macro_clock, macro_idle, tile.macro_energy, shares = macro_table(tile)
        clock_table(tile, tile.clock_pins, macro_clock)
        gate_table(tile)
        clock_table(engine, engine.clock_pins, {})
        gate_table(engine)

        tile_still = holding_table(tile, tile.units, tile.clock_pins)
        read_removable = read_register_table(tile, tile.clock_pins, shares)
        engine_still = holding_table(engine, engine.units, engine.clock_pins)

        classifier = added_cells.Classifier(engine.netlist)
        classes = classifier.classify()
        count, power = added_table(engine, classes)
        repair_kind_table(engine, classes)
        load_slew_table(engine, classifier, classes)
        added_table(tile, added_cells.Classifier(tile.netlist).classify())

        row_removable = row_bus_table(engine, engine.clock_pins)
        inside = tile_input_table(tile, engine)

        macro_idle_mw = mw(sum(macro_idle.values()))
        tile_still_mw = mw(sum(tile_still.values()))
        pipeline_still = mw(sum(tile_still[unit] for unit in PIPELINE_UNITS))
        load_slew = sum(engine.power[name][4] for name in classes if name.startswith("load_slew"))
        load_slew_rows = sum(engine.power[name][4] for name, kind in classes.items()
                             if name.startswith("load_slew") and kind == "repair buffers row buses")
        hold = sum(power[kind] for kind in power if kind.startswith("hold cells"))
        hold_cells = sum(count[kind] for kind in count if kind.startswith("hold cells"))
        causes = [
            ("SRAM clock pins in cycles without access", macro_idle_mw, 8 * macro_idle_mw, "Liberty of the macros"),
            ("tile registers clocked at edges without a change", tile_still_mw, 8 * tile_still_mw,
             "bound of a gate on each register"),
            ("pipeline registers among them", pipeline_still, 8 * pipeline_still, "part of the line above"),
            ("collar read registers in cycles without a read", mw(read_removable), 8 * mw(read_removable),
             "part of the line above, gated by the read"),
            ("row-bus words inside the tiles", inside, 8 * inside, "not in the sign-off figure"),
            ("top ``load_slew`` buffers", None, mw(load_slew),
             f"{mw(load_slew_rows):.3f} mW of them on the row buses"),
            ("top registers clocked at edges without a change", None, mw(sum(engine_still.values())),
             "bound of a gate on each register"),
            ("row-bus words toward tiles that do not take them", None, row_removable,
             "part of the row buses' power, buffers included"),
            ("top hold cells", None, hold, f"{hold_cells:,} cells"),
        ]
        rows = [[name, figure(per_tile) if per_tile is not None else "", figure(whole), note]
                for name, per_tile, whole, note in causes]
        table("Removable causes", ["cause", "a tile mW", "engine mW", "note"], rows)
    except (NetlistError, KeyError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"power_record: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
