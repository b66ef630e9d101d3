#!/usr/bin/env python3
"""Bad and good copies of a small layout, on which the mask comparison must fail or pass."""

import argparse
import os
import re
import subprocess
import sys
from collections import namedtuple

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mask_layers import ReadError, read_layer_map  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mask_layers.py")
DBU = 0.00025
SITE = 0.054
ROW = 0.27
MANUFACTURING_GRID = 0.001
TOP = "engine"
SUMMARY = re.compile(r"changed (.*); not allowed (.*); below metal (\d+); (PASS|FAIL)")


class Layers:
    def __init__(self, layout, table):
        self.layout = layout
        self.pairs = {(name, purpose): key for key, (name, purpose) in table.items()}

    def __call__(self, name, purpose="drawing"):
        if (name, purpose) not in self.pairs:
            raise ReadError(f"the layer map has no {name} {purpose}")
        return self.layout.layer(*self.pairs[(name, purpose)])


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


def standard_cell(layout, layers, name, sites):
    cell = layout.create_cell(name)
    width = sites * SITE
    cell.shapes(layers("BOUNDARY")).insert(box(0, 0, width, ROW))
    cell.shapes(layers("Active")).insert(box(0.018, 0.036, width - 0.018, 0.234))
    for site in range(1, sites):
        cell.shapes(layers("Gate")).insert(box(site * SITE - 0.009, 0, site * SITE + 0.009, ROW))
    cell.shapes(layers("LISD")).insert(box(0.018, 0.054, 0.042, 0.216))
    cell.shapes(layers("V0")).insert(box(0.018, 0.126, 0.042, 0.144))
    cell.shapes(layers("M1")).insert(box(0.018, 0.009, 0.042, 0.261))
    cell.shapes(layers("M1", "pin")).insert(box(0.018, 0.009, 0.042, 0.261))
    return cell


def via_cell(layout, layers, level):
    cell = layout.create_cell(f"via_{level}_{level + 1}")
    size = 0.018 * (1 + level // 4)
    cell.shapes(layers(f"M{level}")).insert(box(-size, -size / 2, size, size / 2))
    cell.shapes(layers(f"V{level}")).insert(box(-size / 2, -size / 2, size / 2, size / 2))
    cell.shapes(layers(f"M{level + 1}")).insert(box(-size / 2, -size, size / 2, size))
    return cell


def place(parent, child, x, y, mirror=False):
    return parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DTrans.M0 if mirror else db.DTrans.R0,
                                                                         db.DVector(x, y))))


def named(instance, name):
    instance.set_property(1, name)
    return instance


def generate(path, table):
    layout = db.Layout()
    layout.dbu = DBU
    layers = Layers(layout, table)
    inverter = standard_cell(layout, layers, "std_inverter", 3)
    nand = standard_cell(layout, layers, "std_nand", 4)
    vias = {level: via_cell(layout, layers, level) for level in range(1, 9)}

    # block placed twice, as the push tiles are
    tile = layout.create_cell("tile")
    for column, master in enumerate([inverter, nand, inverter, nand]):
        named(place(tile, master, column * 5 * SITE, 0), f"u_cell_{column}")
    tile.shapes(layers("M2")).insert(box(0.0, 0.126, 1.08, 0.144))
    for column in range(4):
        place(tile, vias[1], column * 5 * SITE + 0.030, 0.135)

    top = layout.create_cell(TOP)
    named(place(top, tile, 2.0, 0.0), "u_tile_0")
    named(place(top, tile, 2.0, 2 * ROW, mirror=True), "u_tile_1")
    for column, master in enumerate([inverter, nand, inverter, inverter, nand, inverter]):
        named(place(top, master, column * 4 * SITE, 4 * ROW), f"u_top_{column}")

    # signal routing on M1 to M7 with its vias
    for level in range(1, 8):
        top.shapes(layers(f"M{level}")).insert(box(0.0, 1.2 + 0.1 * level, 1.5, 1.22 + 0.1 * level))
    for level in range(1, 7):
        place(top, vias[level], 0.1 + 0.2 * level, 1.25 + 0.1 * level)
    top.shapes(layers("M3", "label")).insert(db.DText("net_a", db.DTrans(db.DVector(0.1, 1.51))))

    # supply straps on M8 and M9 joined down to M7
    top.shapes(layers("M7")).insert(box(0.0, 2.4, 4.0, 2.5))
    top.shapes(layers("M8")).insert(box(1.0, 0.0, 1.2, 3.0))
    top.shapes(layers("M9")).insert(box(0.0, 2.8, 4.0, 3.0))
    place(top, vias[7], 1.1, 2.45)
    place(top, vias[8], 1.1, 2.9)
    top.shapes(layers("M9", "pin")).insert(box(0.0, 2.8, 0.2, 3.0))

    layout.write(path)


def top_instances(layout, master):
    return [instance for instance in layout.cell(TOP).each_inst() if instance.cell.name == master]


def move_one_grid_step(layout, layers):
    top_instances(layout, "std_inverter")[0].transform(db.DTrans(db.DVector(MANUFACTURING_GRID, 0)))


def swap_master(layout, layers):
    instance = top_instances(layout, "std_inverter")[1]
    instance.cell_index = layout.cell("std_nand").cell_index()


def add_to_top(name):
    def edit(layout, layers):
        layout.cell(TOP).shapes(layers(name)).insert(box(0.3, 0.3, 0.4, 0.32))
    return edit


def remove_supply_via(layout, layers):
    top_instances(layout, "via_8_9")[0].delete()


def change_standard_cell(layout, layers):
    layout.cell("std_inverter").shapes(layers("M1")).insert(box(0.1, 0.1, 0.12, 0.2))


def move_via_in_tile(layout, layers):
    for instance in layout.cell("tile").each_inst():
        if instance.cell.name == "via_1_2":
            instance.transform(db.DTrans(db.DVector(0.0, MANUFACTURING_GRID)))
            return


def copy(source, target, table, edit):
    layout = db.Layout()
    layout.read(source)
    if edit:
        edit(layout, Layers(layout, table))
    layout.write(target)


def truncate(source, target):
    with open(source, "rb") as handle:
        data = handle.read()
    with open(target, "wb") as handle:
        handle.write(data[: len(data) // 2])


Case = namedtuple("Case", "name edit passes changed outside below expect")

CASES = [
    Case("identical", None, True, "", "", False, ""),
    Case("m3_shape_added", add_to_top("M3"), True, "M3", "", False, "M3"),
    Case("m3_shape_added_other_expected", add_to_top("M3"), False, "M3", "", False, "M4"),
    Case("cell_moved_one_grid_step", move_one_grid_step, False, "", "", True, None),
    Case("cell_swapped_to_another_master", swap_master, False, "", "", True, None),
    Case("m8_shape_added", add_to_top("M8"), False, "M8", "M8", False, None),
    Case("m9_shape_added", add_to_top("M9"), False, "M9", "M9", False, None),
    Case("gate_shape_added_in_top", add_to_top("Gate"), False, "Gate", "Gate", True, None),
    Case("active_shape_added_in_top", add_to_top("Active"), False, "Active", "Active", True, None),
    Case("supply_via_removed", remove_supply_via, False, "M8 M9 V8", "M8 M9 V8", False, None),
    Case("standard_cell_content_changed", change_standard_cell, False, "M1", "", True, None),
    Case("via_moved_inside_block", move_via_in_tile, False, "M1 M2 V1", "", True, None),
]


def judge(case, status, output):
    match = SUMMARY.search(output)
    if not match:
        return f"no summary line (exit {status}): {output.strip()}"
    got_changed = set(match[1].split()) - {"none"}
    got_outside = set(match[2].split()) - {"none"}
    got_below = int(match[3]) > 0
    problems = []
    if (status == 0) != case.passes or (match[4] == "PASS") != case.passes:
        problems.append(f"exit {status} and {match[4]}, expected {'PASS' if case.passes else 'FAIL'}")
    if got_changed != set(case.changed.split()):
        problems.append(f"changed {' '.join(sorted(got_changed)) or 'none'}, expected {case.changed or 'none'}")
    if got_outside != set(case.outside.split()):
        problems.append(f"not allowed {' '.join(sorted(got_outside)) or 'none'}, "
                        f"expected {case.outside or 'none'}")
    if got_below != case.below:
        problems.append(f"below metal {match[3]}, expected {'some' if case.below else 'none'}")
    return "; ".join(problems)


def run(arguments, changed_path, report, expect):
    command = [sys.executable, SCRIPT, "--base", arguments.base_path, "--changed", changed_path,
               "--layer-map", arguments.layer_map, "--report", report, "--allowed", arguments.allowed]
    if expect is not None:
        command.append(f"--expect={expect}")
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--allowed", required=True, help="the layers that the level's change may touch")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    table = read_layer_map(arguments.layer_map)
    arguments.base_path = os.path.join(arguments.output, "base.gds")
    generate(arguments.base_path, table)

    failures = 0
    for case in CASES:
        changed_path = os.path.join(arguments.output, f"{case.name}.gds")
        copy(arguments.base_path, changed_path, table, case.edit)
        status, output = run(arguments, changed_path, os.path.join(arguments.output, f"{case.name}.txt"),
                             case.expect)
        problem = judge(case, status, output)
        failures += bool(problem)
        print(f"{'wrong' if problem else 'right'} {case.name}: {problem or output.strip()}")

    unreadable = os.path.join(arguments.output, "unreadable.gds")
    truncate(arguments.base_path, unreadable)
    status, output = run(arguments, unreadable, os.path.join(arguments.output, "unreadable.txt"), None)
    problem = "" if status == 1 and "cannot compare" in output else f"exit {status}: {output.strip()}"
    failures += bool(problem)
    print(f"{'wrong' if problem else 'right'} unreadable: {problem or output.strip()}")

    print(f"{len(CASES) + 1 - failures} of {len(CASES) + 1} cases behave as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
