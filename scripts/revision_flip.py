#!/usr/bin/env python3
"""ID read on the engine's final netlist and on a copy whose revision buffers all read the other tie net."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bist_netlist import PrepareError, defined_modules, empty_cell_models, judge_run

BITS = 8
ID_UPPER = 0x504943
ID_READ = re.compile(r"^ID_READ (\S+), expected (\S+)")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def find_instance(text, name):
    pattern = re.compile(r"^\s*(\w+)\s+\\" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise PrepareError(f"{len(matches)} instances named {name}, expected one")
    return matches[0]


def pin_nets(match):
    return {pin: net.strip() for pin, net in PIN.findall(match.group(2))}


def flip(text, prefix):
    """The copy and, for each bit, the tie net that it read and the one it reads in the copy."""
    ties = {}
    for name, pin in (("u_tie_high", "H"), ("u_tie_low", "L")):
        net = pin_nets(find_instance(text, f"{prefix}.{name}")).get(pin, "")
        if not net:
            raise PrepareError(f"{prefix}.{name} drives no net")
        ties[name] = net
    other = {ties["u_tie_high"]: ties["u_tie_low"], ties["u_tie_low"]: ties["u_tie_high"]}

    # edits from the end of the file, so that earlier offsets stay valid
    edits = []
    moves = []
    for bit in range(BITS):
        match = find_instance(text, f"{prefix}.u_bit{bit}")
        pins = list(PIN.finditer(match.group(2)))
        inputs = [pin for pin in pins if pin.group(1) == "A"]
        if len(inputs) != 1 or inputs[0].group(2).strip() not in other:
            read = inputs[0].group(2).strip() if inputs else "nothing"
            raise PrepareError(f"u_bit{bit} reads {read}, which is neither tie net")
        net = inputs[0].group(2).strip()
        start = match.start(2) + inputs[0].start(2)
        end = match.start(2) + inputs[0].end(2)
        replacement = other[net] + (" " if other[net].startswith("\\") else "")
        edits.append((start, end, replacement))
        moves.append((bit, net, other[net]))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, moves


def id_values(revision):
    unchanged = (ID_UPPER << 8) | revision
    return unchanged, (ID_UPPER << 8) | (~revision & 0xff)


def prepare(args):
    for path in args.model + [args.tile, args.engine, args.bench]:
        if not os.path.exists(path):
            raise PrepareError(f"no file {path}")
    text = open(args.engine).read()
    flipped, moves = flip(text, args.metal_revision)

    # a metal-only change keeps every instance and moves only the eight inputs
    instances = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", re.M)
    if sorted(instances.findall(text)) != sorted(instances.findall(flipped)):
        raise PrepareError("the flipped copy differs in its instances")
    changed = sum(1 for old, new in zip(text.splitlines(), flipped.splitlines()) if old != new)
    if changed != BITS:
        raise PrepareError(f"the flipped copy differs in {changed} lines, expected {BITS}")

    unchanged_id, flipped_id = id_values(args.revision)
    for variant, netlist_text, expected in (("unchanged", text, unchanged_id), ("flipped", flipped, flipped_id)):
        folder = os.path.join(os.path.abspath(args.output), variant)
        os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
        netlist = os.path.join(folder, "pic_engine.v")
        with open(netlist, "w") as handle:
            handle.write(netlist_text)
        netlists = [os.path.abspath(args.tile), netlist]
        known = defined_modules(args.model + netlists)
        for top in ("push_tile", "pic_engine"):
            if top not in known:
                raise PrepareError(f"no module {top} in the netlists")
        physical = os.path.join(folder, "physical_cells.v")
        with open(physical, "w") as handle:
            for master in empty_cell_models(netlists, known):
                handle.write(f"module {master};\nendmodule\n\n")
        sources = [os.path.abspath(path) for path in args.model] + [physical] + netlists + [os.path.abspath(args.bench)]
        with open(os.path.join(folder, "files.f"), "w") as handle:
            handle.write("\n".join(sources) + "\n")
        with open(os.path.join(folder, "id.txt"), "w") as handle:
            handle.write(f"{expected:08x}\n")

    for bit, old, new in moves:
        print(f"revision_flip: u_bit{bit} moved from {old} to {new}")
    print(f"revision_flip: expecting ID {unchanged_id:08x} unchanged and {flipped_id:08x} flipped")
    return 0


def judge(args):
    lines = []
    failed = 0
    for variant, expected in zip(("unchanged", "flipped"), id_values(args.revision)):
        stem = os.path.join(args.output, variant, "runs", "id")
        status = 1
        if os.path.exists(stem + ".status"):
            text = open(stem + ".status").read().strip()
            status = int(text) if text.lstrip("-").isdigit() else 1
        verdict, _, _, errors = judge_run(stem + ".log", status)
        read = "none"
        if os.path.exists(stem + ".log"):
            for line in open(stem + ".log", errors="replace"):
                if match := ID_READ.match(line):
                    read = match.group(1)
        if read != f"{expected:08x}":
            verdict = "FAIL"
        if verdict != "PASS":
            failed += 1
        lines.append(f"{variant:<10} {verdict}  ID read {read}, expected {expected:08x}")
        for error in errors[:5]:
            lines.append(f"    {error}")
    lines.append(f"{2 - failed} passed, {failed} failed")
    with open(os.path.join(args.output, "result.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--tile", required=True, help="final netlist of push_tile")
    setup.add_argument("--engine", required=True, help="final netlist of pic_engine")
    setup.add_argument("--model", action="append", default=[], help="cell and macro models")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--metal-revision", required=True, help="instance path of metal_revision")
    setup.add_argument("--revision", required=True, type=lambda value: int(value, 0), help="low byte of ID")
    setup.add_argument("--output", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--output", required=True)
    verdict.add_argument("--revision", required=True, type=lambda value: int(value, 0))
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except PrepareError as error:
        print(f"revision_flip: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
