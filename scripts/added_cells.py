#!/usr/bin/env python3
"""Counts of the cells that the layout flow added to the engine's top, by class, from a routed netlist.

Hold cells are classed by the ends of their buffer chain, and repair buffers by the unit of the chain's loads.
The Liberty list is that of the sign-off run whose layout/ holds the netlist, unless --liberty gives one. A
cell, name or pin that cannot be read or classed ends the run with exit code 1.
"""

import argparse
import collections
import os
import re
import sys

import design_units
import gate_netlist
from gate_netlist import NetlistError

CHAIN = re.compile(r"^(hold|load_slew|rebuffer|wire|max_length|input|output|split|fanout|max_cap|port_buffer_)\d+$")
HOLD_CLASSES = ["egress outputs", "ingress inputs", "tile to merge node", "scan shift", "other"]
LARGEST_CONE = 5000


class Classifier:
    def __init__(self, netlist):
        self.netlist = netlist
        self.module = netlist.module
        if self.module not in design_units.CELLS:
            raise NetlistError(f"no unit table for the module {self.module}")
        self.macros = {name for name, cell in netlist.cells.items() if netlist.directions[cell].get("") == "macro"}
        self.placed = {}
        for name, cell in netlist.cells.items():
            origin, _ = gate_netlist.cell_origin(name, cell)
            if origin == "synthesized" and not re.match(r"^_\d+_$", name):
                self.placed[name] = design_units.cell_unit(self.module, name)
        self.shares = gate_netlist.attribute(netlist, self.placed, self.pin_unit)

    def pin_unit(self, instance, pin):
        return design_units.pin_unit(self.module, self.placed, self.macros, instance, pin, scan=True)

    def is_chain(self, instance):
        return bool(CHAIN.match(instance)) and len(self.netlist.input_pins(instance)) == 1

    def chain_source(self, instance):
        net = self.netlist.input_pins(instance)[0][1]
        while True:
            driver = self.netlist.nets[net].driver
            if driver is None:
                raise NetlistError(f"net {net} before {instance} has no driver")
            if not driver[0] or not self.is_chain(driver[0]):
                return driver
            net = self.netlist.input_pins(driver[0])[0][1]

    def chain_sinks(self, instance):
        sinks = []
        pending = list(self.netlist.output_nets(instance))
        while pending:
            for load, pin in self.netlist.nets[pending.pop()].loads:
                if load and self.is_chain(load):
                    pending.extend(self.netlist.output_nets(load))
                else:
                    sinks.append((load, pin))
        return sinks

    def startpoints(self, driver):
        """Registers, ports and block pins in the logic cone behind a driver pin."""
        found = set()
        pending = [driver]
        seen = set()
        while pending:
            instance, pin = pending.pop()
            if not instance or instance in self.placed:
                found.add((instance, pin))
                continue
            if instance in seen:
                continue
            seen.add(instance)
            if len(seen) > LARGEST_CONE:
                return None
            for _, net in self.netlist.input_pins(instance):
                source = self.netlist.nets[net].driver
                if source is None:
                    raise NetlistError(f"net {net} into {instance} has no driver")
                pending.append(source)
        return found

    def is_scan(self, instance, pin):
        if not instance:
            return pin.startswith("test_")
        if instance in self.macros:
            return pin.startswith("test_")
        return pin in design_units.SCAN_PINS

    def hold_class(self, instance):
        sinks = self.chain_sinks(instance)
        source = self.chain_source(instance)
        if not sinks:
            raise NetlistError(f"hold cell {instance} drives nothing")
        if any(not load and pin.startswith("egr_") for load, pin in sinks):
            return "egress outputs"
        into_merge = any(load.startswith("u_merge_") for load, _ in sinks)
        starts = {source} if not source[0] or source[0] in self.placed else self.startpoints(source)
        if starts is None:
            raise NetlistError(f"the logic behind hold cell {instance} is too large to trace")
        if into_merge and any(load in self.macros and not self.is_scan(load, pin) for load, pin in starts):
            return "tile to merge node"
        if any(not load and pin.startswith("ing_") for load, pin in starts):
            return "ingress inputs"
        if all(self.is_scan(load, pin) for load, pin in sinks) or \
                all(self.is_scan(load, pin) for load, pin in starts):
            return "scan shift"
        return "other"

    def load_unit(self, instance):
        """The unit that the loads of a repair buffer's chain belong to, by the most loads."""
        total = collections.Counter()
        for load, pin in self.chain_sinks(instance):
            if not load or load in self.placed or load in self.macros:
                total[self.pin_unit(load, pin)] += 1.0
            else:
                for unit, share in self.shares[load].items():
                    total[unit] += share
        if not total:
            raise NetlistError(f"repair buffer {instance} drives nothing")
        return max(sorted(total), key=lambda unit: total[unit])

    def classify(self):
        """{instance: class} of every added cell."""
        classes = {}
        for name, cell in self.netlist.cells.items():
            origin, kind = gate_netlist.cell_origin(name, cell)
            if origin != "added":
                continue
            if kind == "hold cells":
                classes[name] = f"hold cells {self.hold_class(name)}"
            elif kind == "repair buffers":
                classes[name] = f"repair buffers {self.load_unit(name)}"
            else:
                classes[name] = kind
        return classes


def synthesized_names(path):
    names = set()
    text = open(path, errors="replace").read()
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            names.add(gate_netlist.plain(match.group(2)))
    if not names:
        raise NetlistError(f"{path}: no cell found")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", help="Liberty files, in place of the run's list")
    parser.add_argument("--synthesized", help="the synthesized netlist, to count the cells added and removed")
    arguments = parser.parse_args()
    try:
        run = os.path.dirname(os.path.dirname(os.path.abspath(arguments.netlist)))
        libraries = arguments.liberty or gate_netlist.liberty_files(run)
        netlist = gate_netlist.read_netlist(arguments.netlist, gate_netlist.read_liberty(libraries))
        classifier = Classifier(netlist)
        classes = classifier.classify()
        placed = [name for name in netlist.cells if name not in classifier.macros]
        counts = collections.Counter(classes.values())
        print(f"cells placed {len(placed)}")
        if arguments.synthesized:
            synthesized = synthesized_names(arguments.synthesized)
            print(f"cells added after synthesis {len(set(placed) - synthesized)}")
            print(f"synthesized cells removed {len(synthesized - set(netlist.cells))}")
        print(f"cells with a flow name {len(classes)}")
        order = ["clock tree buffers", "clock tree delay buffers"] + [f"hold cells {kind}" for kind in HOLD_CLASSES]
        order += sorted(kind for kind in counts if kind.startswith("repair buffers"))
        order += sorted(kind for kind in counts if kind not in order)
        for kind in order:
            print(f"{kind} {counts.get(kind, 0)}")
    except (NetlistError, KeyError, OSError) as error:
        print(f"added_cells: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
