#!/usr/bin/env python3
"""Bad copies of a good layout, each of which the spare check must fail."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import CheckError, Design, kit_lefs, read_lefs  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")


def token(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Layout:
    """DEF text with the few edits that the cases need, each of which must
    match exactly once."""

    def __init__(self, text):
        self.text = text

    def section(self, key):
        start = self.text.index(f"\n{key} ")
        end = self.text.index(f"\nEND {key}", start)
        return start, end

    def replace(self, key, pattern, replacement, what):
        start, end = self.section(key)
        body, count = re.subn(pattern, replacement, self.text[start:end], flags=re.M)
        if count != 1:
            raise CheckError(f"{what}: {count} matches in {key}")
        self.text = self.text[:start] + body + self.text[end:]

    def component_pattern(self, name):
        return rf"^(\s*-\s+){re.escape(token(name))}(\s+\S+\s.*?;)[ \t]*$"

    def remove_component(self, name):
        self.replace("COMPONENTS", self.component_pattern(name) + r"\n", "", f"component {name}")
        self.recount("COMPONENTS", -1)

    def set_status(self, name, status):
        self.replace("COMPONENTS", self.component_pattern(name),
                     lambda match: match.group(1) + token(name) +
                     re.sub(r"\+ (FIXED|PLACED|COVER) ", f"+ {status} ", match.group(2)), f"status of {name}")

    def move(self, name, x, y):
        self.replace("COMPONENTS", self.component_pattern(name),
                     lambda match: match.group(1) + token(name) +
                     re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", match.group(2), count=1), f"place of {name}")

    def disconnect(self, name, pin):
        self.replace("NETS", rf"\(\s*{re.escape(token(name))}\s+{re.escape(pin)}\s*\)", "",
                     f"pin {name}/{pin}")

    def connect(self, net, name, pin):
        self.replace("NETS", rf"^(\s*-\s+{re.escape(token(net))}\s)", rf"\1( {token(name)} {pin} ) ",
                     f"net {net}")

    def add_net(self, net, pins):
        start, end = self.section("NETS")
        connections = " ".join(f"( {token(name)} {pin} )" for name, pin in pins)
        self.text = self.text[:end] + f"\n    - {net} {connections} + USE SIGNAL ;" + self.text[end:]
        self.recount("NETS", 1)

    def recount(self, key, change):
        self.text = re.sub(rf"^{key} (\d+) ;", lambda match: f"{key} {int(match.group(1)) + change} ;",
                           self.text, count=1, flags=re.M)


def pins(masters, master, direction):
    return [pin for pin, kind in masters[master].directions.items() if kind == direction]


def cases(design, masters, plan, metal_revision):
    """Each case: name, an edit of the layout, and the line that must fail."""
    group = "spare_00"
    spares = {cell["name"]: f"{group}_{cell['name']}_0" for cell in plan["cells"]}
    register_kind = next(cell["name"] for cell in plan["cells"] if "SI" in masters[cell["master"]].directions)
    logic = [cell for cell in plan["cells"] if cell["name"] != register_kind]
    gate = next(cell for cell in logic if len(pins(masters, cell["master"], "INPUT")) > 1)
    driver = logic[0]
    spare_register = spares[register_kind]
    missing = spares[logic[-1]["name"]]
    unfixed = spares[logic[-2]["name"]]
    untied_pin = pins(masters, gate["master"], "INPUT")[-1]
    output_pin = pins(masters, driver["master"], "OUTPUT")[0]

    # a register of the level on a chain and a clock net, whose D can be moved
    registers = sorted(name for name, (master, placed) in design.components.items()
                       if REGISTER.match(master) and not name.startswith("spare_") and placed
                       and design.net_of.get((name, "D")) and design.net_of.get((name, "SI"))
                       and design.net_of.get((name, "CLK")) in design.net_use
                       and design.net_use[design.net_of[(name, "CLK")]] == "CLOCK")
    if not registers:
        raise CheckError(f"{design.path} has no register on a clock net and a chain")
    register = registers[0]
    clock = design.net_of[(register, "CLK")]
    chain = design.net_of[(register, "SI")]
    far = int((design.die[2] + 10 * plan["register_distance_um"]) * design.dbu) if design.die else 10_000_000

    def missing_spare(layout):
        for pin in pins(masters, design.components[missing][0], "INPUT"):
            layout.disconnect(missing, pin)
        layout.remove_component(missing)

    def untied(layout):
        layout.disconnect(spares[gate["name"]], untied_pin)

    def load(layout):
        layout.disconnect(register, "D")
        layout.add_net("spare_case_load", [(spares[driver["name"]], output_pin), (register, "D")])

    def on_clock(layout):
        layout.disconnect(spare_register, "CLK")
        layout.connect(clock, spare_register, "CLK")

    def on_chain(layout):
        layout.disconnect(spare_register, "SI")
        layout.connect(chain, spare_register, "SI")

    listed = [
        ("missing spare", missing_spare, rf"^FAIL spare count: {re.escape(missing)} \(.*\) is missing"),
        ("untied input", untied, rf"^FAIL spare inputs: {re.escape(spares[gate['name']])}/{untied_pin} is floating"),
        ("spare driving a load", load,
         rf"^FAIL spare outputs: {re.escape(spares[driver['name']])}/{output_pin} drives spare_case_load"),
        ("unfixed spare", lambda layout: layout.set_status(unfixed, "PLACED"),
         rf"^FAIL spare placement: {re.escape(unfixed)} is PLACED"),
        ("spare register on the clock", on_clock,
         rf"^FAIL spares off the clock: {re.escape(spare_register)}/CLK is on clock net"),
        ("spare register on a chain", on_chain,
         rf"^FAIL spares off the scan chains: .*{re.escape(spare_register)}"),
        ("register too far", lambda layout: layout.move(register, far, 0),
         rf"^FAIL register distance: register {re.escape(register)} at"),
    ]
    if metal_revision:
        bit = f"{metal_revision}.u_bit7"
        x, y, _ = design.components[bit][1]
        listed.append(("metal revision cell out of its row",
                       lambda layout: layout.move(bit, int(x * design.dbu), int((y + 0.27) * design.dbu)),
                       r"^FAIL metal revision cells: the cells stand in rows"))
    return listed


def run_check(arguments, def_file, stem):
    replaced = []
    skip = False
    for argument in arguments:
        if skip:
            skip = False
            continue
        if argument in ("--def", "--map", "--report"):
            skip = True
            continue
        replaced.append(argument)
    command = [sys.executable, CHECK] + replaced + ["--def", def_file, "--map", stem + "_spare_map.csv",
                                                    "--report", stem + ".txt"]
    result = subprocess.run(command, capture_output=True, text=True)
    report = open(stem + ".txt").read() if os.path.exists(stem + ".txt") else result.stdout + result.stderr
    return result.returncode, report


def option(arguments, name):
    return arguments[arguments.index(name) + 1] if name in arguments else None


def run(args, arguments):
    good = option(arguments, "--def")
    masters = read_lefs(kit_lefs(option(arguments, "--kit")))
    design = Design(good)
    plan = json.load(open(option(arguments, "--spares")))
    os.makedirs(args.output, exist_ok=True)

    status, report = run_check(arguments, good, os.path.join(args.output, "good"))
    if status != 0:
        print(f"spare_cases: the good layout {os.path.basename(good)} fails, so no bad copy can show anything")
        print(report)
        return 1
    print(f"good layout {os.path.basename(good)}: passes")

    text = open(good).read()
    failures = 0
    listed = cases(design, masters, plan, option(arguments, "--metal-revision"))
    for name, edit, expected in listed:
        layout = Layout(text)
        edit(layout)
        stem = os.path.join(args.output, name.replace(" ", "_"))
        with open(stem + ".def", "w") as handle:
            handle.write(layout.text)
        status, report = run_check(arguments, stem + ".def", stem)
        os.remove(stem + ".def")
        lines = [line for line in report.splitlines() if re.search(expected, line)]
        if status == 0:
            print(f"bad input '{name}': the check passed it")
            failures += 1
        elif not lines:
            print(f"bad input '{name}': the check failed without the expected line ({expected})")
            print("\n".join(line for line in report.splitlines() if line.startswith("FAIL"))[:2000])
            failures += 1
        else:
            print(f"bad input '{name}': fails as it must: {lines[0]}")
    print(f"spare_cases: {len(listed) - failures} of {len(listed)} bad inputs failed as they must")
    return 1 if failures else 0


def generate(args):
    """A small good layout of one chain, one clock and two spare groups in
    the plan's cells, with the metal revision cells."""
    masters = read_lefs(kit_lefs(args.kit))
    plan = json.load(open(args.spares))
    plan["groups"] = 2
    dbu = 1000
    components = []
    nets = {}

    def add(name, master, x, y, status="PLACED", orientation="N"):
        components.append(f"    - {token(name)} {master} + {status} ( {int(x * dbu)} {int(y * dbu)} ) {orientation} ;")
        return masters[master].width

    def join(net, name, pin):
        nets.setdefault(net, []).append((name, pin))

    # two groups, each in one row, with the plan's cells behind its ties
    for group, (x, y) in enumerate(((10.0, 10.8), (40.0, 10.8))):
        prefix = f"spare_{group:02d}"
        low = f"{prefix}_low"
        x += add(f"{prefix}_tie_low", plan["ties"]["low"], x, y, "FIXED")
        join(low, f"{prefix}_tie_low", "L")
        x += add(f"{prefix}_tie_high", plan["ties"]["high"], x, y, "FIXED")
        for cell in plan["cells"]:
            for index in range(cell["count"]):
                name = f"{prefix}_{cell['name']}_{index}"
                x += add(name, cell["master"], x, y, "FIXED")
                for pin in pins(masters, cell["master"], "INPUT"):
                    join(low, name, pin)

    # one chain of four registers on a buffered clock, each fed by a buffer
    register = next(cell["master"] for cell in plan["cells"] if "SI" in masters[cell["master"]].directions)
    add("clock_buffer", "BUFx4_ASAP7_75t_R", 30.0, 16.2)
    join("clk", "PIN", "clk")
    join("clk", "clock_buffer", "A")
    join("scan_in", "PIN", "test_scan_in[0]")
    previous = "scan_in"
    for index, (x, y) in enumerate(((8.0, 15.12), (22.0, 15.12), (36.0, 15.12), (52.0, 15.12))):
        name = f"u_core.state_q_reg_{index}"
        add(name, register, x, y)
        add(f"u_core.data_buffer_{index}", "BUFx2_ASAP7_75t_R", x, y + 2.16)
        join("data_in", "u_core.data_buffer_" + str(index), "A")
        join(f"u_core.data_{index}", f"u_core.data_buffer_{index}", "Y")
        join(f"u_core.data_{index}", name, "D")
        join("clock_leaf", name, "CLK")
        join("test_scan_en", name, "SE")
        join(previous, name, "SI")
        previous = f"u_core.state_{index}"
        join(previous, name, "QN")
    join("clock_leaf", "clock_buffer", "Y")
    join(previous, "PIN", "test_scan_out[0]")
    join("data_in", "PIN", "data_in")
    join("test_scan_en", "PIN", "test_scan_en")

    # metal revision cells in one row, reading 0x03
    prefix = "u_apb.u_metal_revision"
    x, y = 20.0, 21.6
    x += add(f"{prefix}.u_tie_high", plan["ties"]["high"], x, y, "FIXED")
    x += add(f"{prefix}.u_tie_low", plan["ties"]["low"], x, y, "FIXED")
    join("u_apb.revision_high", f"{prefix}.u_tie_high", "H")
    join("u_apb.revision_low", f"{prefix}.u_tie_low", "L")
    for bit in range(8):
        name = f"{prefix}.u_bit{bit}"
        x += add(name, "BUFx2_ASAP7_75t_R", x, y, "FIXED")
        join("u_apb.revision_high" if bit < 2 else "u_apb.revision_low", name, "A")
        join(f"u_apb.revision[{bit}]", name, "Y")
        add(f"u_apb.id_read_{bit}", "AND2x2_ASAP7_75t_R", 20.0 + bit * 1.0, 24.3)
        join(f"u_apb.revision[{bit}]", f"u_apb.id_read_{bit}", "A")

    ports = [("clk", "INPUT"), ("data_in", "INPUT"), ("test_scan_en", "INPUT"), ("test_scan_in[0]", "INPUT"),
             ("test_scan_out[0]", "OUTPUT")]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {args.level} ;",
             f"UNITS DISTANCE MICRONS {dbu} ;", f"DIEAREA ( 0 0 ) ( {60 * dbu} {30 * dbu} ) ;",
             f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for name, direction in ports:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        use = "CLOCK" if net in ("clk", "clock_leaf") else "SIGNAL"
        joined = " ".join(f"( {'PIN' if name == 'PIN' else token(name)} {pin} )" for name, pin in connections)
        lines.append(f"    - {token(net)} {joined} + USE {use} ;")
    lines += ["END NETS", "END DESIGN"]

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, f"{args.level}.def"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.output, "spares.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(os.path.join(args.output, "scan_chains.txt"), "w") as handle:
        handle.write("chain 0: 4 cells (+0.00% of the mean)\n")
    print(f"spare_cases: a good layout of {len(components)} cells written to {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    small = commands.add_parser("generate", help="write a small good layout, its plan and chain report")
    small.add_argument("--kit", required=True)
    small.add_argument("--spares", required=True, help="a level's spare plan, whose cells the groups take")
    small.add_argument("--level", default="spare_cases")
    small.add_argument("--output", required=True)
    bad = commands.add_parser("run", help="the check on a good layout and on each bad copy of it; "
                                          "the check's own arguments follow --")
    bad.add_argument("--output", required=True)
    arguments = sys.argv[1:]
    check_arguments = []
    if "--" in arguments:
        check_arguments = arguments[arguments.index("--") + 1:]
        arguments = arguments[:arguments.index("--")]
    args = parser.parse_args(arguments)
    try:
        if args.command == "generate":
            return generate(args)
        for needed in ("--def", "--kit", "--spares", "--level"):
            if needed not in check_arguments:
                print(f"spare_cases: the check's arguments have no {needed}")
                return 1
        return run(args, check_arguments)
    except (CheckError, ValueError, OSError) as error:
        print(f"spare_cases: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
