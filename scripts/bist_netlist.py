#!/usr/bin/env python3
"""Prepares and judges the BIST simulation of the engine's final netlist with its eight tile copies."""

import argparse
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
VERDICT = re.compile(r"^BIST run (\S+), start (\S+): (PASS|FAIL)")
CYCLES = re.compile(r"^BIST_CYCLES (\d+)")
REPORTED = re.compile(r"^REPORTED tile (\d+) macro (\d+) \((\S+)\) fails, first failing address (\d+)")
PLANTED = re.compile(r"^PLANTED tile (\d+) macro (\d+) \((\S+)\) word (\d+) stuck at (\d)")
REFUSED = re.compile(r"^REFUSED (.*)")


class PrepareError(Exception):
    pass


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(open(path, errors="replace").read()))
    return names


def empty_cell_models(netlists, known):
    """Masters without a model get an empty one only where no instance connects a pin, which holds for
    the fill, tap and decap cells. Any other missing master is an error."""
    unconnected = {}
    for path in netlists:
        for master, _, pins in INSTANCE.findall(open(path, errors="replace").read()):
            if master in KEYWORDS or master in known:
                continue
            unconnected[master] = unconnected.get(master, True) and not pins.strip()
    missing = sorted(master for master, empty in unconnected.items() if not empty)
    if missing:
        raise PrepareError(f"no model for {', '.join(missing)}")
    return sorted(unconnected)


def tie_collar(source, collar, output):
    """Copy of the tile netlist in which the collar's fail register only ever loads 0 (no mismatch)."""
    text = open(source).read()
    pattern = re.compile(r"(^\s*\w+\s+\\" + re.escape(collar) + r"\.fail_q\S*\s*\()(.*?)(\);)", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise PrepareError(f"{len(matches)} fail registers of collar {collar} in {source}, expected one")
    match = matches[0]
    pins, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", match.group(2))
    if count != 1:
        raise PrepareError(f"the fail register of collar {collar} has {count} D pins")
    with open(output, "w") as handle:
        handle.write(text[:match.start(2)] + pins + text[match.end(2):])
    return match.group(1).split()[1]


def prepare(args):
    for path in args.model + [args.tile, args.engine, args.bench]:
        if not os.path.exists(path):
            raise PrepareError(f"no file {path}")
    os.makedirs(args.output, exist_ok=True)

    tile = os.path.abspath(args.tile)
    if args.tie_collar:
        tile = os.path.join(os.path.abspath(args.output), "push_tile_tied.v")
        register = tie_collar(args.tile, args.tie_collar, tile)
        print(f"bist_netlist: {register} of every tile copy loads 0 in {tile}")

    netlists = [tile, os.path.abspath(args.engine)]
    known = defined_modules(args.model + netlists)
    for top in ("push_tile", "pic_engine"):
        if top not in known:
            raise PrepareError(f"no module {top} in the netlists")
    empty = empty_cell_models(netlists, known)
    physical = os.path.join(os.path.abspath(args.output), "physical_cells.v")
    with open(physical, "w") as handle:
        for master in empty:
            handle.write(f"module {master};\nendmodule\n\n")
    if empty:
        print(f"bist_netlist: empty models for {', '.join(empty)}")

    sources = [os.path.abspath(path) for path in args.model] + [physical] + netlists + [os.path.abspath(args.bench)]
    with open(os.path.join(args.output, "files.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    return 0


def judge_run(log, status):
    """One line for a run: its verdict, BIST_CYCLES and what it reported."""
    verdict = "FAIL"
    cycles = "-"
    reported = []
    planted = []
    notes = []
    errors = []
    if not os.path.exists(log):
        return "FAIL", "-", "no log", [f"no log {log}"]
    for line in open(log, errors="replace"):
        line = line.rstrip()
        if match := VERDICT.match(line):
            verdict = match.group(3)
        elif match := CYCLES.match(line):
            cycles = match.group(1)
        elif match := REPORTED.match(line):
            reported.append(f"tile {match.group(1)} macro {match.group(2)} ({match.group(3)}) address {match.group(4)}")
        elif match := PLANTED.match(line):
            planted.append(f"tile {match.group(1)} macro {match.group(2)} word {match.group(4)}"
                           f" stuck at {match.group(5)}")
        elif match := REFUSED.match(line):
            notes.append("refused " + match.group(1))
        elif line.startswith("ERROR"):
            errors.append(line)
    if status != 0:
        verdict = "FAIL"
        errors.append(f"the simulator exited with {status}")
    parts = [f"cycles {cycles}"]
    if planted:
        parts.append("planted " + ", ".join(planted))
    parts.append("reported " + (", ".join(reported) if reported else "none failing"))
    parts += notes
    return verdict, cycles, "; ".join(parts), errors


def judge(args):
    lines = []
    failed = 0
    for entry in args.run:
        name, start = entry.split(":")
        stem = os.path.join(args.output, "runs", f"{name}.{start}")
        status = 1
        if os.path.exists(stem + ".status"):
            text = open(stem + ".status").read().strip()
            status = int(text) if text.lstrip("-").isdigit() else 1
        verdict, _, summary, errors = judge_run(stem + ".log", status)
        if verdict != "PASS":
            failed += 1
        lines.append(f"{name:<12} {start:<7} {verdict}  {summary}")
        for error in errors[:5]:
            lines.append(f"    {error}")
    lines.append(f"{len(args.run) - failed} passed, {failed} failed")
    with open(os.path.join(args.output, "result.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or not args.run else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--tile", required=True, help="final netlist of push_tile")
    setup.add_argument("--engine", required=True, help="final netlist of pic_engine")
    setup.add_argument("--model", action="append", default=[], help="cell and macro models")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--tie-collar", help="collar (such as u_pbuf_1) whose compare is tied to no mismatch")
    setup.add_argument("--output", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--output", required=True)
    verdict.add_argument("--run", action="append", default=[], help="RUN:START, one for each simulation")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except PrepareError as error:
        print(f"bist_netlist: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
