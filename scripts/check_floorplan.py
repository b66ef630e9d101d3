#!/usr/bin/env python3
"""Holds a placed push tile and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 2.0
LEAST_CHANNEL_UM = 12.0
CHAIN_COUNT = 4
CHAIN_BALANCE_PCT = 5.0
SLVT_SHARE_PCT = 35.0
CLOCK_CENTRE_UM = 0.1
PIN_LAYERS = {"M4", "M5"}
SUPPLY_PIN_LAYER = "M6"
TOP_LAYER = "M6"
ALLOWED_ORIENTATIONS = {"N", "FN", "S", "FS"}
MEMORY = "fakeram_256x128"
BANK = "fakeregfile_64x64"
DATA_PORTS = re.compile(r"^(in_|out_|credit_|bist_|test_|idle$|count_overflow$|outside$|rst_n$)")
REPEATER_CELLS = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_CELLS = re.compile(r"^spare_")


class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = defaultdict(list)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(folder):
    masters = {}
    routing_layers = []
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        master = None
        pin = None
        layer = None
        in_obs = False
        layer_name = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and master is None and len(words) == 2:
                layer_name = words[1]
            elif key == "TYPE" and layer_name and words[1] == "ROUTING" and layer_name not in routing_layers:
                routing_layers.append(layer_name)
            elif key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
                layer_name = None
            elif master is None:
                continue
            elif key == "CLASS" and pin is None and not in_obs:
                master.cell_class = words[1]
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin:
                master.pins[pin]["direction"] = words[1]
            elif key == "USE" and pin:
                master.pins[pin]["use"] = words[1]
            elif key == "LAYER" and (pin or in_obs):
                layer = words[1]
            elif key == "RECT" and pin and not in_obs:
                master.pin_rects[pin].append((layer, *map(float, words[1:5])))
            elif key == "END":
                if len(words) == 1 and in_obs:
                    in_obs = False
                elif pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) > 1 and words[1] == master.name:
                    master = None
    return masters, routing_layers


def statements(tokens, start, end):
    statement = []
    for token in tokens[start:end]:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def read_def(path):
    tokens = open(path).read().replace(";", " ; ").split()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "layers_used": set()}
    index = 0
    sections = {}
    while index < len(tokens):
        token = tokens[index]
        if token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[index - 1] != "END":
            close = tokens.index("END", index)
            while tokens[close + 1] != token:
                close = tokens.index("END", close + 1)
            sections[token] = (tokens.index(";", index) + 1, close)
            index = close + 2
            continue
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            design["dbu"] = float(tokens[index + 3])
        if token == "DIEAREA":
            design["die"] = [float(tokens[index + n]) for n in (2, 3, 6, 7)]
        if token == "ROW":
            x, y = float(tokens[index + 3]), float(tokens[index + 4])
            count_x, count_y = int(tokens[index + 7]), int(tokens[index + 9])
            step_x = float(tokens[index + 11])
            design["rows"].append((x, y, x + max(count_x, 1) * step_x, count_y))
        index += 1

    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]

    for words in statements(tokens, *sections["COMPONENTS"]):
        name, master = words[1], words[2]
        placed = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (float(words[position + 2]) / dbu, float(words[position + 3]) / dbu,
                          words[position + 5], word)
        design["components"][name] = (master, placed)

    for words in statements(tokens, *sections["PINS"]):
        pin = {"net": "", "use": "SIGNAL", "shapes": []}
        shapes = []
        for position, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[position + 1]
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "LAYER":
                shapes.append((words[position + 1], *[float(words[position + n]) / dbu for n in (3, 4, 7, 8)]))
                design["layers_used"].add(words[position + 1])
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[position + 2]) / dbu, float(words[position + 3]) / dbu, words[position + 5])
                pin["shapes"].extend(resolve_pin(shapes, place))
                shapes = []
        design["pins"][words[1]] = pin

    for words in statements(tokens, *sections["NETS"]):
        connections = []
        position = 2
        while position < len(words) and words[position] != "+":
            if words[position] == "(":
                connections.append((words[position + 1], words[position + 2]))
                position += 4
            else:
                position += 1
        design["nets"][words[1]] = connections
        design["layers_used"].update(word for word in words if re.fullmatch(r"M[0-9]+|Pad", word))

    if "SPECIALNETS" in sections:
        for words in statements(tokens, *sections["SPECIALNETS"]):
            design["layers_used"].update(word for word in words if re.fullmatch(r"M[0-9]+|Pad", word))
    return design


def resolve_pin(shapes, place):
    x, y, orientation = place
    resolved = []
    for layer, x1, y1, x2, y2 in shapes:
        if orientation in ("S", "FS"):
            y1, y2 = -y2, -y1
        if orientation in ("S", "FN"):
            x1, x2 = -x2, -x1
        resolved.append((layer, x + x1, y + y1, x + x2, y + y2))
    return resolved


def pin_edge(master):
    counts = defaultdict(int)
    for pin, rects in master.pin_rects.items():
        if master.pins[pin]["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in rects:
            if x1 <= 0.05:
                counts["W"] += 1
            elif x2 >= master.width - 0.05:
                counts["E"] += 1
            elif y1 <= 0.05:
                counts["S"] += 1
            elif y2 >= master.height - 0.05:
                counts["N"] += 1
    return max(counts, key=counts.get) if counts else ""


def turned_edge(edge, orientation):
    if orientation in ("FN", "S") and edge in "WE":
        edge = {"W": "E", "E": "W"}[edge]
    if orientation in ("FS", "S") and edge in "NS":
        edge = {"N": "S", "S": "N"}[edge]
    return edge


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters, routing_layers = read_lefs(args.lef_dir)
    design = read_def(args.def_file)
    checks = Checks()

    die = design["die"]
    components = design["components"]
    rows = design["rows"]
    dbu = design["dbu"]
    core = [min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu,
            max(r[1] for r in rows) / dbu + masters_row_height(masters, components)]

    missing = sorted({master for master, _ in components.values() if master not in masters})
    if missing:
        checks.report("masters", False, f"no LEF for {', '.join(missing[:5])}")
        return finish(checks)

    # utilization
    area = 0.0
    for master, _ in components.values():
        area += masters[master].width * masters[master].height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings.get("CORE_UTILIZATION", "nan"))
    utilization = 100.0 * area / core_area
    checks.report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core, "
                  f"target {target:g}% within {UTILIZATION_TOLERANCE:g} points")

    # macros
    macros = {}
    for name, (master, placed) in components.items():
        if masters[master].cell_class == "BLOCK":
            width, height = masters[master].width, masters[master].height
            x, y, orientation, _ = placed
            macros[name] = {"master": master, "box": (x, y, x + width, y + height), "orientation": orientation,
                            "edge": turned_edge(pin_edge(masters[master]), orientation)}
    bad_turns = [f"{name} {macro['orientation']}" for name, macro in macros.items()
                 if macro["orientation"] not in ALLOWED_ORIENTATIONS]
    checks.report("macro orientation", not bad_turns,
                  ", ".join(bad_turns) if bad_turns else f"{len(macros)} macros in R0, MY, MX or R180")

    memories = [name for name, macro in macros.items() if macro["master"] == MEMORY]
    off_edge = [name for name in memories if abs(macros[name]["box"][3] - core[3]) > 0.001]
    checks.report("memories on the inner edge", len(memories) == 3 and not off_edge,
                  f"{len(memories)} {MEMORY}" + (f", not flush: {', '.join(off_edge)}" if off_edge else
                                                  " flush with the north core edge"))

    narrow = []
    for name, macro in macros.items():
        width = channel_width(name, macros, core)
        if width < LEAST_CHANNEL_UM:
            narrow.append(f"{name} {width:.2f} um to the {macro['edge']}")
    checks.report("pin channels", not narrow,
                  ", ".join(narrow) if narrow else f"every pin edge faces at least {LEAST_CHANNEL_UM:g} um")

    banks = [name for name, macro in macros.items() if macro["master"] == BANK]
    paired = set()
    for first in banks:
        for second in banks:
            if first < second and back_to_back(macros[first], macros[second]):
                paired.update((first, second))
    checks.report("bank pairs", len(banks) == 4 and len(paired) == 4,
                  f"{len(paired)} of {len(banks)} banks stand back to back with their pins out")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    intruders = []
    for name, (master, placed) in components.items():
        if name in macros or placed is None:
            continue
        x, y = placed[0], placed[1]
        box = (x, y, x + masters[master].width, y + masters[master].height)
        for macro in macros.values():
            mx1, my1, mx2, my2 = macro["box"]
            if box[0] < mx2 + halo_x and box[2] > mx1 - halo_x and box[1] < my2 + halo_y and box[3] > my1 - halo_y:
                intruders.append(name)
                break
    checks.report("macro halos", not intruders,
                  f"{len(intruders)} cells inside a halo, such as {intruders[0]}" if intruders else
                  f"no cell within {halo_x:g} x {halo_y:g} um of a macro")

    # pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_side = [name for name, pin in signal_pins.items() if DATA_PORTS.match(name)
                  and not any(abs(shape[2] - die[1]) < 0.001 for shape in pin["shapes"])]
    unknown = [name for name in signal_pins if not DATA_PORTS.match(name) and name != "clk"]
    checks.report("data pins", not wrong_side and not unknown,
                  f"not on the south edge: {', '.join(wrong_side[:5])}" if wrong_side else
                  f"ports of no known group: {', '.join(unknown[:5])}" if unknown else
                  f"{len(signal_pins) - 1} pins on the south edge")
    clock = signal_pins.get("clk", {"shapes": []})["shapes"]
    centre = (die[0] + die[2]) / 2
    clock_ok = any(abs(shape[4] - die[3]) < 0.001 and abs((shape[1] + shape[3]) / 2 - centre) <= CLOCK_CENTRE_UM
                   for shape in clock)
    checks.report("clock pin", clock_ok,
                  f"clk at x {(clock[0][1] + clock[0][3]) / 2:.3f}, y {clock[0][4]:.3f}, die centre {centre:.3f}"
                  if clock else "clk is not placed")
    wrong_layer = [name for name, pin in signal_pins.items() if any(s[0] not in PIN_LAYERS for s in pin["shapes"])]
    checks.report("pin layers", not wrong_layer,
                  f"off {'/'.join(sorted(PIN_LAYERS))}: {', '.join(wrong_layer[:5])}" if wrong_layer else
                  f"signal pins on {'/'.join(sorted(PIN_LAYERS))}")
    for supply in ("VDD", "VSS"):
        shapes = design["pins"].get(supply, {"shapes": []})["shapes"]
        across = [s for s in shapes if s[0] == SUPPLY_PIN_LAYER and s[1] <= die[0] + 0.001 and s[3] >= die[2] - 0.001]
        others = sorted({s[0] for s in shapes if s[0] != SUPPLY_PIN_LAYER})
        checks.report(f"{supply} pins", len(across) > 0 and not others,
                      f"{len(across)} {SUPPLY_PIN_LAYER} straps across the whole width"
                      + (f", also on {', '.join(others)}" if others else ""))

    # routing layers
    level = {name: index for index, name in enumerate(routing_layers)}
    top = settings.get("MAX_ROUTING_LAYER", "")
    above = sorted(layer for layer in design["layers_used"] if level.get(layer, -1) > level[TOP_LAYER])
    checks.report("routing layers", top == TOP_LAYER and settings.get("MIN_ROUTING_LAYER", "") in level
                  and level[settings["MIN_ROUTING_LAYER"]] <= level[TOP_LAYER] and not above,
                  f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {top}"
                  + (f", shapes on {', '.join(above)}" if above else f", nothing above {TOP_LAYER}"))

    # scan chains
    check_chains(checks, design, masters)

    # threshold flavours
    logic = [master for master, _ in components.values()
             if masters[master].cell_class == "CORE" and not PHYSICAL_CELLS.match(master)]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(logic), 1)
    checks.report("SLVT share", share <= SLVT_SHARE_PCT,
                  f"{slvt} of {len(logic)} cells, {share:.1f}% against {SLVT_SHARE_PCT:g}%")
    return finish(checks)


def masters_row_height(masters, components):
    for master, _ in components.values():
        if masters.get(master) and masters[master].cell_class == "CORE":
            return masters[master].height
    return 0.0


def channel_width(name, macros, core):
    x1, y1, x2, y2 = macros[name]["box"]
    edge = macros[name]["edge"]
    if edge == "E":
        width = core[2] - x2
        for other, macro in macros.items():
            ox1, oy1, ox2, oy2 = macro["box"]
            if other != name and ox1 >= x2 - 0.001 and oy1 < y2 and oy2 > y1:
                width = min(width, ox1 - x2)
    elif edge == "W":
        width = x1 - core[0]
        for other, macro in macros.items():
            ox1, oy1, ox2, oy2 = macro["box"]
            if other != name and ox2 <= x1 + 0.001 and oy1 < y2 and oy2 > y1:
                width = min(width, x1 - ox2)
    elif edge == "N":
        width = core[3] - y2
        for other, macro in macros.items():
            ox1, oy1, ox2, oy2 = macro["box"]
            if other != name and oy1 >= y2 - 0.001 and ox1 < x2 and ox2 > x1:
                width = min(width, oy1 - y2)
    else:
        width = y1 - core[1]
        for other, macro in macros.items():
            ox1, oy1, ox2, oy2 = macro["box"]
            if other != name and oy2 <= y1 + 0.001 and ox1 < x2 and ox2 > x1:
                width = min(width, y1 - oy2)
    return width


def back_to_back(first, second):
    a, b = first["box"], second["box"]
    if abs(a[1] - b[1]) > 0.001 or abs(a[3] - b[3]) > 0.001:
        return False
    if abs(a[2] - b[0]) < 0.001:
        return first["edge"] == "W" and second["edge"] == "E"
    if abs(b[2] - a[0]) < 0.001:
        return first["edge"] == "E" and second["edge"] == "W"
    return False


def check_chains(checks, design, masters):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net

    def direction(inst, pin):
        return masters[components[inst][0]].pins.get(pin, {}).get("direction", "")

    def loads(net):
        # loads of a net through buffers and inverters, each with the number
        # of inverters on its way
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inversions))
                elif direction(inst, pin) == "INPUT":
                    master = components[inst][0]
                    if REPEATER_CELLS.match(master):
                        output = next((net_of[(inst, p)] for p, data in masters[master].pins.items()
                                       if data["direction"] == "OUTPUT" and (inst, p) in net_of), None)
                        if output:
                            pending.append((output, inversions + bool(INVERTER_CELLS.match(master))))
                    else:
                        found.append((inst, pin, inversions))
        return found

    def driven_by_port(inst):
        net = net_of.get((inst, "D"))
        for _ in range(8):
            if net is None:
                return False
            connections = nets.get(net, [])
            if any(i == "PIN" for i, _ in connections):
                return True
            driver = next(((i, p) for i, p in connections if i != "PIN" and direction(i, p) == "OUTPUT"), None)
            if driver is None or not REPEATER_CELLS.match(components[driver[0]][0]):
                return False
            inputs = [p for p, data in masters[components[driver[0]][0]].pins.items()
                      if data["direction"] == "INPUT" and (driver[0], p) in net_of]
            net = net_of[(driver[0], inputs[0])] if inputs else None
        return False

    # spare registers stay off the chains
    scan_cells = {name for name, (master, _) in components.items()
                  if "SI" in masters[master].pins and not SPARE_CELLS.match(name)}
    spares = sum(1 for name, (master, _) in components.items()
                 if "SI" in masters[master].pins and SPARE_CELLS.match(name))
    plain = [name for name, (master, _) in components.items()
             if re.match(r"^(DFF|ASYNC|DHL|DLL)", master)]
    checks.report("scan cells", scan_cells and not plain,
                  f"{len(plain)} flip-flops without scan, such as {plain[0]}" if plain else
                  f"{len(scan_cells)} scan flip-flops and {spares} spares, no plain ones")

    lengths = []
    on_chain = set()
    faults = []
    for chain in range(CHAIN_COUNT):
        start = port_net.get(f"test_scan_in[{chain}]")
        count = 0
        net = start
        last = None
        while net is not None:
            reached = loads(net)
            next_cells = [(inst, pin) for inst, pin, _ in reached if pin == "SI" and inst != "PIN"]
            ends = [pin for inst, pin, _ in reached if inst == "PIN" and pin == f"test_scan_out[{chain}]"]
            if len(next_cells) > 1:
                faults.append(f"chain {chain} forks at net {net}")
                break
            if not next_cells:
                if not ends:
                    faults.append(f"chain {chain} stops at net {net} after {count} cells")
                break
            inst = next_cells[0][0]
            if inst in on_chain:
                faults.append(f"chain {chain} loops at {inst}")
                break
            on_chain.add(inst)
            count += 1
            last = inst
            net = net_of.get((inst, "QN"))
        lengths.append(count)
        if last and driven_by_port(last):
            faults.append(f"chain {chain} ends on {last}, which samples a port")
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean * 100.0 for length in lengths) if mean else 100.0
    checks.report("scan chains", not faults and on_chain == scan_cells,
                  "; ".join(faults) if faults else
                  f"{CHAIN_COUNT} chains of {', '.join(map(str, lengths))} cells hold all {len(scan_cells)}"
                  if on_chain == scan_cells else
                  f"{len(scan_cells - on_chain)} scan cells are on no chain")
    checks.report("chain balance", spread <= CHAIN_BALANCE_PCT,
                  f"largest deviation {spread:.2f}% of the mean, limit {CHAIN_BALANCE_PCT:g}%")

    enable = port_net.get("test_scan_en")
    enabled = {inst for inst, pin, inversions in loads(enable) if pin == "SE" and inversions % 2 == 0} \
        if enable else set()
    checks.report("scan enable", enabled == scan_cells,
                  f"test_scan_en reaches {len(enabled)} of {len(scan_cells)} scan cells")


def finish(checks):
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
