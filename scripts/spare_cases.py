#!/usr/bin/env python3
"""Bad copies of a good layout, each of which the spare check must fail."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import CheckError, Design, kit_lefs, read_lefs  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
RECORD_FIELDS = ["logic", "spare", "master", "group", "distance_um", "joins"]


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


def chain_registers(design, count):
    """Registers of the level on a chain and a clock net, whose D can be moved."""
    registers = sorted(name for name, (master, placed) in design.components.items()
                       if REGISTER.match(master) and not name.startswith("spare_") and placed
                       and design.net_of.get((name, "D")) and design.net_of.get((name, "SI"))
                       and design.net_of.get((name, "QN"))
                       and design.net_of.get((name, "CLK")) in design.net_use
                       and design.net_use[design.net_of[(name, "CLK")]] == "CLOCK")
    if len(registers) < count:
        raise CheckError(f"{design.path} has {len(registers)} registers on a clock net and a chain, "
                         f"fewer than {count}")
    return registers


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

    registers = chain_registers(design, 1)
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


def centre(design, masters, name):
    master, (x, y, _) = design.components[name]
    return x + masters[master].width / 2, y + masters[master].height / 2


class Change:
    """A good change on group 00 in the kinds that release 1.5 uses, as the
    change's layout stage makes it: a nor2 decodes a chain register's output
    and a data net into the spare register on a clock leaf, an inverter
    follows it, and an or2 and an ao21 widened on the group's tie-high take
    the clear into the data of two registers of the chain. Each new net is
    named after its logic."""

    def __init__(self, design, masters, plan):
        self.design = design
        self.masters = masters
        group = "spare_00"
        names = {cell["name"]: cell for cell in plan["cells"]}
        kinds = ("register", "nor2", "inv", "or2", "ao21", "xor2")
        if any(kind not in names for kind in kinds):
            raise CheckError(f"the plan lacks one of the kinds {', '.join(kinds)}")

        def inputs(kind):
            return pins(masters, names[kind]["master"], "INPUT")

        def output(kind):
            return pins(masters, names[kind]["master"], "OUTPUT")[0]

        register_kind, decode_kind, inverter_kind, slice_kind, wide_kind, self.free_kind = kinds
        self.decode = f"{group}_{decode_kind}_0"
        self.register = f"{group}_{register_kind}_0"
        self.inverter = f"{group}_{inverter_kind}_0"
        self.slice = f"{group}_{slice_kind}_0"
        self.wide = f"{group}_{wide_kind}_0"
        self.other_wide = f"spare_01_{wide_kind}_0"
        self.tie_high = f"{group}_tie_high"
        self.high = f"{group}_high"
        self.decode_inputs = inputs(decode_kind)
        self.slice_inputs = inputs(slice_kind)
        self.wide_inputs = inputs(wide_kind)
        self.inverter_input = inputs(inverter_kind)[0]
        self.outputs = {self.decode: output(decode_kind), self.inverter: output(inverter_kind),
                        self.slice: output(slice_kind), self.wide: output(wide_kind)}

        self.registers = chain_registers(design, 4)[:4]
        first, sliced, widened, _ = self.registers
        self.clock = design.net_of[(first, "CLK")]
        self.data = design.net_of[(first, "D")]
        self.state = {name: design.net_of[(name, "QN")] for name in self.registers}
        self.logic = [("spare_case_decode", self.decode, [first]),
                      ("spare_case_register", self.register, [first]),
                      ("spare_case_clear", self.inverter, [first]),
                      ("spare_case_slice_0", self.slice, [sliced]),
                      ("spare_case_slice_1", self.wide, [widened])]

    def edit(self, layout):
        first, sliced, widened, _ = self.registers
        for name, inputs in ((self.decode, self.decode_inputs), (self.slice, self.slice_inputs),
                             (self.wide, self.wide_inputs)):
            for pin in inputs:
                layout.disconnect(name, pin)
        layout.connect(self.state[first], self.decode, self.decode_inputs[0])
        layout.connect(self.data, self.decode, self.decode_inputs[1])

        for pin in ("D", "CLK"):
            layout.disconnect(self.register, pin)
        layout.connect(self.clock, self.register, "CLK")
        layout.add_net("spare_case_decode", [(self.decode, self.outputs[self.decode]), (self.register, "D")])
        layout.disconnect(self.inverter, self.inverter_input)
        layout.add_net("spare_case_register", [(self.register, "QN"), (self.inverter, self.inverter_input)])

        layout.connect(self.state[sliced], self.slice, self.slice_inputs[0])
        layout.connect(self.state[widened], self.wide, self.wide_inputs[0])
        layout.add_net("spare_case_clear", [(self.inverter, self.outputs[self.inverter]),
                                            (self.slice, self.slice_inputs[-1]), (self.wide, self.wide_inputs[-1])])
        layout.add_net(self.high, [(self.tie_high, "H")] + [(self.wide, pin) for pin in self.wide_inputs[1:-1]])
        for register, cell, net in ((sliced, self.slice, "spare_case_slice_0"),
                                    (widened, self.wide, "spare_case_slice_1")):
            layout.disconnect(register, "D")
            layout.add_net(net, [(cell, self.outputs[cell]), (register, "D")])

    def record(self):
        """Rows as the change's layout stage writes them, its distance from the
        mean of the group's cell centres to the farthest register joined."""
        points = [centre(self.design, self.masters, name) for name in self.design.components
                  if name.startswith("spare_00_")]
        group_x = sum(x for x, _ in points) / len(points)
        group_y = sum(y for _, y in points) / len(points)
        lines = ["\t".join(RECORD_FIELDS)]
        for logic, spare, joins in self.logic:
            distance = max(abs(x - group_x) + abs(y - group_y)
                           for x, y in (centre(self.design, self.masters, name) for name in joins))
            lines.append("\t".join([logic, spare, self.design.components[spare][0], "00", f"{distance:.1f}",
                                    ",".join(joins)]))
        return lines


def used_cases(change, design):
    """Each case: name, an edit of the changed layout, an edit of its record,
    and the line that must fail."""
    register = change.registers[-1]
    free = f"spare_00_{change.free_kind}_0"
    master = design.components[free][0]
    floating = change.slice_inputs[-1]

    def unlisted(record):
        return [line for line in record if line.split("\t")[1:2] != [change.slice]]

    def named_free(record):
        return record + [f"spare_case_free\t{free}\t{master}\t00\t1.0\t{register}"]

    def missing(record):
        return record + [f"spare_case_missing\tspare_00_{change.free_kind}_9\t{master}\t00\t1.0\t{register}"]

    def unparsed(record):
        return record + [f"spare_case_short\t{free}\t{master}\t00\t1.0"]

    def enable_on_data(layout):
        layout.disconnect(change.register, "SE")
        layout.connect(change.data, change.register, "SE")

    def high_to_register(layout):
        layout.disconnect(register, "D")
        layout.connect(change.high, register, "D")

    other_pin = change.wide_inputs[-1]

    def high_to_other_group(layout):
        layout.disconnect(change.other_wide, other_pin)
        layout.connect(change.high, change.other_wide, other_pin)

    def other_group_named(record):
        return record + [f"spare_case_other\t{change.other_wide}\t{design.components[change.other_wide][0]}"
                         f"\t01\t1.0\t{register}"]

    def slice_on_clock(layout):
        layout.disconnect(change.slice, change.slice_inputs[0])
        layout.connect(change.clock, change.slice, change.slice_inputs[0])

    return [
        ("used spare not in the record", None, unlisted,
         rf"^FAIL spare inputs: {re.escape(change.slice)}/\S+ is on .*\(not in the record of used spares\)$"),
        ("record naming a free spare", None, named_free,
         rf"^FAIL used spares: {re.escape(free)} \(spare_case_free\) is named in the record but still free"),
        ("record naming a missing spare", None, missing,
         rf"^FAIL used spares: the record names spare_00_{re.escape(change.free_kind)}_9 .* not in the layout"),
        ("used register with SE on a functional net", enable_on_data, None,
         rf"^FAIL spare inputs: {re.escape(change.register)}/SE of a used register is on {re.escape(change.data)},"),
        ("used spare with a floating input", lambda layout: layout.disconnect(change.slice, floating), None,
         rf"^FAIL spare inputs: {re.escape(change.slice)}/{floating} is floating$"),
        ("used gate on a clock net", slice_on_clock, None,
         rf"^FAIL spares off the clock: {re.escape(change.slice)}/{change.slice_inputs[0]} is on clock net"),
        ("tie-high net reaching a register", high_to_register, None,
         rf"^FAIL spare tie-high nets: {change.high} reaches {re.escape(register)}/D, "
         rf"which is not a used spare of group 00"),
        ("tie-high net reaching a used spare of another group", high_to_other_group, other_group_named,
         rf"^FAIL spare tie-high nets: {change.high} reaches {re.escape(change.other_wide)}/{other_pin}, "
         rf"which is not a used spare of group 00"),
        ("record line that does not parse", None, unparsed,
         r"^FAIL inputs: \S+ line \d+ does not parse: 5 fields, not 6"),
    ]


def run_check(arguments, def_file, stem, used=None):
    replaced = []
    skip = False
    for argument in arguments:
        if skip:
            skip = False
            continue
        if argument in ("--def", "--map", "--report") or (used and argument == "--used"):
            skip = True
            continue
        replaced.append(argument)
    command = [sys.executable, CHECK] + replaced + ["--def", def_file, "--map", stem + "_spare_map.csv",
                                                    "--report", stem + ".txt"]
    if used:
        command += ["--used", used]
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
    listed = [(name, text, None, edit, expected)
              for name, edit, expected in cases(design, masters, plan, option(arguments, "--metal-revision"))]

    # the used-spare cases start from a good change and its record
    if args.used_cases:
        change = Change(design, masters, plan)
        layout = Layout(text)
        change.edit(layout)
        if not good_used(arguments, layout.text, change, os.path.join(args.output, "good_used")):
            return 1
        for name, edit, record, expected in used_cases(change, design):
            listed.append((name, layout.text, (record or list)(change.record()), edit, expected))

    failures = 0
    for name, base, record, edit, expected in listed:
        layout = Layout(base)
        if edit:
            edit(layout)
        stem = os.path.join(args.output, name.replace(" ", "_"))
        with open(stem + ".def", "w") as handle:
            handle.write(layout.text)
        used = None
        if record is not None:
            used = stem + "_used.tsv"
            with open(used, "w") as handle:
                handle.write("\n".join(record) + "\n")
        status, report = run_check(arguments, stem + ".def", stem, used)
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


def good_used(arguments, text, change, stem):
    """The changed layout with its record must pass, and its map must give
    each used spare its logic and every other spare none."""
    with open(stem + ".def", "w") as handle:
        handle.write(text)
    with open(stem + "_used.tsv", "w") as handle:
        handle.write("\n".join(change.record()) + "\n")
    status, report = run_check(arguments, stem + ".def", stem, stem + "_used.tsv")
    os.remove(stem + ".def")
    if status != 0:
        print("good used layout: the check fails it")
        print("\n".join(line for line in report.splitlines() if line.startswith("FAIL"))[:2000])
        return False
    expected = {spare: logic for logic, spare, _ in change.logic}
    with open(stem + "_spare_map.csv") as handle:
        found = {row["instance"]: row["use"] for row in csv.DictReader(handle)}
    wrong = [name for name in found if found[name] != expected.get(name, "")]
    if wrong or not found:
        print(f"good used layout: the map gives the wrong use for {', '.join(wrong) or 'every spare'}")
        return False
    summary = next((line for line in report.splitlines() if line.startswith("PASS used spares")), "")
    print(f"good used layout: passes, {summary}, and the map names the logic of each used spare")
    return True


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
    bad.add_argument("--used-cases", action="store_true",
                     help="also change group 00 as a metal-only change would, and run the used-spare cases on it")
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
