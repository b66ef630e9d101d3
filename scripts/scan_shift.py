#!/usr/bin/env python3
"""Scan shift simulation of every chain of a level, from the layout's own chains."""

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import ChainTracer, CheckError, Design, kit_lefs, read_lefs  # noqa: E402

EXTRA_BITS = 64
SHIFT_PERIOD_NS = 10
SNAPSHOTS = 32
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", re.M)


def netlist_ports(path, module):
    if not os.path.exists(path):
        raise CheckError(f"no netlist {path}")
    text = open(path).read()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {module}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in PORT.finditer(text, start.end(), end):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, name, width))
    return ports


def flow_lengths(path):
    if not os.path.exists(path):
        raise CheckError(f"no chain report {path}")
    lengths = {}
    for line in open(path):
        match = re.match(r"^chain (\d+): (\d+) cells", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def flow_map(path):
    if not os.path.exists(path):
        raise CheckError(f"no chain map {path}")
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    return chains


def register_map(path, chains, masters):
    """Collar, BIST and synchronizer registers and lockup latches of the
    chain map, each with the expression that reads its value in the bench."""
    if not os.path.exists(path):
        raise CheckError(f"no chain map {path}")
    lengths = {chain.number: chain.length for chain in chains}
    counted = {}
    entries = []
    for row in csv.DictReader(open(path)):
        number = int(row["chain"])
        if row["element"] == "scan":
            counted[number] = counted.get(number, 0) + 1
        if not row["group"] and row["element"] != "lockup":
            continue
        master = masters.get(row["cell"])
        if master is None:
            raise CheckError(f"the chain map names cell {row['cell']}, which the kit does not have")
        outputs = [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]
        path_name = ".".join(part if IDENTIFIER.fullmatch(part) else f"\\{part} "
                             for part in row["instance"].split("/"))
        if "QN" in outputs:
            value = f"~dut.{path_name}.QN"
        elif "Q" in outputs:
            value = f"dut.{path_name}.Q"
        else:
            raise CheckError(f"{row['cell']} has neither Q nor QN")
        entries.append((number, int(row["bit"]), int(row["inverted"]), value, row["instance"]))
    if counted != lengths:
        raise CheckError("the chain map's chains and lengths differ from the traced chains")
    return entries


def trace_level(args):
    masters = read_lefs(kit_lefs(args.kit))
    design = Design(args.def_file)
    blocks = {}
    for entry in args.block or []:
        master, path = entry.split("=", 1)
        blocks[master] = Design(path)
    tracer = ChainTracer(design, masters, blocks)
    return [tracer.trace(number) for number in range(args.chains)], masters


def check_against_flow(chains, args):
    """The traced chains must be the ones that the flow reports. A block's
    report (BLOCK=FILE) gives chain c of every copy, which is chain
    4 t + c of the level."""
    faults = []
    by_number = {chain.number: chain for chain in chains}
    for report in args.chain_report or []:
        block, path = report.split("=", 1) if "=" in report else ("", report)
        for number, length in flow_lengths(path).items():
            if block:
                numbers = [copy * 4 + number for copy in range(args.block_copies)]
            else:
                numbers = [number]
            for level_number in numbers:
                chain = by_number.get(level_number)
                if chain is None:
                    faults.append(f"the flow reports chain {number}, which {args.top} does not have")
                elif chain.length != length:
                    faults.append(f"chain {level_number} has {chain.length} cells, the flow reported {length}")
    if args.chain_map:
        for number, cells in flow_map(args.chain_map).items():
            chain = by_number.get(number)
            if chain is None:
                faults.append(f"the chain map has chain {number}, which {args.top} does not have")
            elif chain.elements != cells:
                faults.append(f"chain {number} differs from the flow's chain map")
    return faults


def write_bench(chains, ports, registers, args):
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    names = {name for _, name, _ in ports}
    for needed in ("clk", "test_mode", "test_scan_en", "test_scan_in", "test_scan_out"):
        if needed not in names:
            raise CheckError(f"{args.top} has no port {needed}")

    count = len(chains)
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join(str(chain.inversions % 2) for chain in chains)
    cycles = max(chain.length for chain in chains) + EXTRA_BITS
    half = SHIFT_PERIOD_NS / 2

    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    lines.append(f"localparam int CHAINS = {count};")
    lines.append(f"localparam int CYCLES = {cycles};")
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};")
    lines.append(f"localparam int SNAPSHOTS = {SNAPSHOTS if registers else 0};")
    lines.append("")
    lines.append("reg clk = 1'b0;")
    for name, width in inputs:
        if name == "clk":
            continue
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"reg {vector}{name};")
    for name, width in outputs:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"wire {vector}{name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines.append(f"{args.top} dut (\n    {connections}\n);")
    lines.append("")
    lines.append(f"always #{half:g} clk = ~clk;")
    if "pclk" in names:
        lines.append("")
        lines.append("// both clocks shift in phase, as the tester drives them")
        lines.append("always @(clk) pclk = clk;")
    lines += [
        "",
        "bit history [CHAINS][CYCLES];",
        "int mismatches [CHAINS];",
        "int early [CHAINS];",
        "int first_mismatch [CHAINS];",
        "int register_reads [CHAINS];",
        "int register_mismatches [CHAINS];",
        "int failed;",
        "",
        "task automatic expect_register(input int chain, input int position, input bit inverted, input logic value,",
        "    input int cycle, input string name);",
        "    logic expected;",
        "    expected = history[chain][cycle - 1 - position] ^ inverted;",
        "    register_reads[chain]++;",
        "    if (value !== expected) begin",
        "        if (register_mismatches[chain] == 0)",
        "            $display(\"MAP chain %0d: %0s at bit %0d holds %b after cycle %0d, the map predicts %b\",",
        "                chain, name, position, value, cycle, expected);",
        "        register_mismatches[chain]++;",
        "    end",
        "endtask",
        "",
        "task automatic read_registers(input int cycle);",
    ]
    for number, position, flipped, value, name in registers:
        lines.append(f"    expect_register({number}, {position}, 1'b{flipped}, {value}, cycle, \"{name}\");")
    lines += [
        "endtask",
        "",
        "initial begin",
    ]
    for name, width in inputs:
        if name in ("clk",):
            continue
        value = "1'b1" if name in ("test_mode", "test_scan_en", "rst_n", "presetn") else f"{width}'d0"
        if name == "pclk":
            value = "1'b0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "        mismatches[chain] = 0;",
        "        early[chain] = 0;",
        "        first_mismatch[chain] = -1;",
        "        register_reads[chain] = 0;",
        "        register_mismatches[chain] = 0;",
        "    end",
        "",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            history[chain][cycle - 1] = $urandom;",
        "            test_scan_in[chain] = history[chain][cycle - 1];",
        "        end",
        "        @(posedge clk);",
        "        @(negedge clk);",
        "",
        "        // the cells start unknown, so nothing known may come out before the chain's length",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            if (cycle < LENGTH[chain]) begin",
        "                if (test_scan_out[chain] !== 1'bx)",
        "                    early[chain]++;",
        "            end else if (test_scan_out[chain] !== (history[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin",
        "                if (first_mismatch[chain] < 0)",
        "                    first_mismatch[chain] = cycle;",
        "                mismatches[chain]++;",
        "            end",
        "        end",
        "",
        "        // the mapped registers are read in the last cycles, when every cell holds a known bit",
        "        if (cycle > CYCLES - SNAPSHOTS) begin",
        "            #1;",
        "            read_registers(cycle);",
        "        end",
        "    end",
        "",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (mismatches[chain] == 0 && early[chain] == 0 && register_mismatches[chain] == 0)",
        "            $display(\"SCAN chain %0d: PASS, %0d cells, %0s, %0d register reads\", chain, LENGTH[chain],",
        "                INVERTED[chain] ? \"inverted\" : \"not inverted\", register_reads[chain]);",
        "        else",
        "            $display(\"SCAN chain %0d: FAIL, %0d cells, %0d wrong bits from cycle %0d, %0d known bits before cycle %0d, %0d of %0d register reads wrong\",",
        "                chain, LENGTH[chain], mismatches[chain], first_mismatch[chain], early[chain], LENGTH[chain],",
        "                register_mismatches[chain], register_reads[chain]);",
        "        if (mismatches[chain] != 0 || early[chain] != 0 || register_mismatches[chain] != 0)",
        "            failed++;",
        "    end",
        "    if (failed > 0)",
        "        $error(\"%0d chains failed the shift test\", failed);",
        "    $finish;",
        "end",
        "",
        "endmodule",
    ]
    os.makedirs(args.output, exist_ok=True)
    bench = os.path.join(args.output, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(args.output, "files.f"), "w") as handle:
        for path in args.model + args.netlist + [bench]:
            handle.write(os.path.abspath(path) + "\n")

    mapped = {chain.number: 0 for chain in chains}
    for number, *_ in registers:
        mapped[number] += 1
    summary = {"top": args.top, "chains": [{"number": chain.number, "length": chain.length,
                                            "inversions": chain.inversions, "latches": chain.latches,
                                            "register_reads": mapped[chain.number] * (SNAPSHOTS if registers else 0)}
                                           for chain in chains]}
    with open(os.path.join(args.output, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


def prepare(args):
    for path in args.model + args.netlist:
        if not os.path.exists(path):
            raise CheckError(f"no file {path}")
    chains, masters = trace_level(args)
    faults = check_against_flow(chains, args)
    for fault in faults:
        print(f"scan_shift: {fault}")
    if faults:
        return 1
    registers = register_map(args.register_map, chains, masters) if args.register_map else []
    write_bench(chains, netlist_ports(args.netlist[-1], args.top), registers, args)
    lengths = sorted({chain.length for chain in chains})
    print(f"scan_shift: {len(chains)} chains of {lengths[0]} to {lengths[-1]} cells traced in "
          f"{os.path.basename(args.def_file)}, {len(registers)} registers of the chain map to read")
    return 0


def judge(args):
    summary_path = os.path.join(args.output, "chains.json")
    if not os.path.exists(summary_path):
        print(f"scan_shift: no {summary_path}, so the bench was never written")
        return 1
    summary = json.load(open(summary_path))["chains"]
    expected = len(summary)
    reads = {chain["number"]: chain.get("register_reads", 0) for chain in summary}
    if not os.path.exists(args.log):
        print(f"scan_shift: no simulation log {args.log}")
        return 1
    results = {}
    for line in open(args.log, errors="replace"):
        if line.startswith("MAP chain "):
            print(line.rstrip())
        match = re.match(r"^SCAN chain (\d+): (PASS|FAIL)", line)
        if match:
            number = int(match.group(1))
            verdict = match.group(2)
            counted = re.search(r"(\d+) register reads", line)
            if verdict == "PASS" and (counted is None or int(counted.group(1)) != reads.get(number, 0)):
                print(f"scan_shift: chain {number} should have had {reads.get(number, 0)} register reads")
                verdict = "FAIL"
            results[number] = verdict
            print(line.rstrip())
    passed = sum(1 for verdict in results.values() if verdict == "PASS")
    missing = expected - len(results)
    failed = expected - passed
    if missing:
        print(f"scan_shift: {missing} chains not reported, the simulation did not finish")
    if args.status != 0:
        print(f"scan_shift: the simulator exited with {args.status}")
        failed = max(failed, 1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--def", dest="def_file", required=True, help="DEF written with the netlist")
    setup.add_argument("--block", action="append", help="MASTER=DEF of a hardened block on the chains")
    setup.add_argument("--chains", type=int, required=True, help="number of scan ports")
    setup.add_argument("--chain-report", action="append",
                       help="the flow's chain report, or BLOCK=report for a block's chains")
    setup.add_argument("--block-copies", type=int, default=8, help="copies of the block on the chains")
    setup.add_argument("--chain-map", help="the flow's chain map, where it writes one")
    setup.add_argument("--register-map", help="collar and chain map (CSV), whose registers are read after the shift")
    setup.add_argument("--kit", required=True)
    setup.add_argument("--netlist", action="append", required=True, help="netlists, the top's last")
    setup.add_argument("--model", action="append", default=[], help="cell and macro models")
    setup.add_argument("--output", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--output", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="the simulator's exit code")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except CheckError as error:
        print(f"scan_shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
