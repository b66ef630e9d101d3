#!/usr/bin/env python3
"""Masks that a metal-only change needs, from the base and changed GDS of one level."""

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict, namedtuple

import klayout.db as db

METAL = re.compile(r"^M\d+$")
CUT = re.compile(r"^V\d+$")
PAIR = re.compile(r"^(\d+)/(\d+)$")
SIDES = ("base", "changed")

LISTED = 1000

Placed = namedtuple("Placed", "parent name master array")

# a text's size and font are display settings, and a net or instance name
# held as a property is not geometry, so neither is compared. Arrays are
# compared element by element, as an array and the same instances placed
# one by one make the same masks.
FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
         | db.LayoutDiff.NoTextDetails | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
         | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)


class ReadError(Exception):
    pass


def routing(name):
    return bool(METAL.match(name) or CUT.match(name))


def read_layer_map(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"layer map {path}: {error.strerror}")
    names = {}
    if "<layer-properties" in text:
        try:
            root = ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            raise ReadError(f"layer map {path}: {error}")
        for entry in root.iter("properties"):
            source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
            if source and words:
                names[(int(source[1]), int(source[2]))] = (words[0], " ".join(words[1:]))
    else:
        # name, purpose, layer and datatype on each line
        for line in text.splitlines():
            words = line.split("#")[0].split()
            if len(words) >= 4 and words[2].isdigit() and words[3].isdigit():
                names[(int(words[2]), int(words[3]))] = (words[0], words[1])
    if not names:
        raise ReadError(f"layer map {path}: names no layer/datatype pair")
    return names


class LayerNames:
    def __init__(self, table):
        self.table = table
        self.known = {name for name, _ in table.values()}

    def name(self, key):
        return self.table[key][0] if key in self.table else f"{key[0]}/{key[1]}"

    def purpose(self, key):
        return self.table[key][1] if key in self.table else ""

    def routing(self, key):
        return routing(self.name(key))

    def sort(self, names):
        def key(name):
            match = re.match(r"^([A-Za-z]+)(\d+)$", name)
            return (not routing(name), match[1] if match else name, int(match[2]) if match else 0, name)
        return sorted(names, key=key)

    def parse(self, text, option):
        names = set(re.split(r"[\s,]+", text.strip())) - {"", "none"}
        unknown = sorted(name for name in names if name not in self.known and not PAIR.match(name))
        if unknown:
            raise ReadError(f"{option} names layers that the layer map does not: {' '.join(unknown)}")
        return names


def read_layout(path, side):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise ReadError(f"{side} GDS {path}: {error}")
    if layout.cells() == 0:
        raise ReadError(f"{side} GDS {path}: no cells")
    return layout


def top_cells(layouts, name):
    """The named cell, or else the single top cell of the base. A cell that
    a change leaves unused, such as a via cell, becomes a top cell of its own
    file, so the changed file may have more."""
    if not name:
        tops = [cell.name for cell in layouts[0].top_cells()]
        if len(tops) != 1:
            raise ReadError(f"base GDS has {len(tops)} top cells ({' '.join(tops)}), so --top must name one")
        name = tops[0]
    cells = []
    for layout, side in zip(layouts, SIDES):
        cell = layout.cell(name)
        if cell is None:
            raise ReadError(f"{side} GDS has no cell {name}")
        cells.append(cell)
    return cells


def outside_cells(layouts, tops):
    lines = []
    for layout, top, side in zip(layouts, tops, SIDES):
        inside = {top.cell_index()} | set(top.called_cells())
        outside = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() not in inside)
        if outside:
            lines.append(f"cells of the {side} GDS outside {top.name}: {' '.join(outside)}")
    return lines


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def hierarchy(layout, top):
    return [top] + [layout.cell(index) for index in top.called_cells()]


def shape_counts(layout, top):
    counts = defaultdict(int)
    for cell in hierarchy(layout, top):
        for index in layout.layer_indexes():
            counts[layer_key(layout, index)] += cell.shapes(index).size()
    return counts


def via_cells(layout, top, names):
    """Cells without children whose shapes lie on metal and cut layers alone,
    with at least one cut, mapped to the layers they draw."""
    vias = {}
    for cell in hierarchy(layout, top):
        if cell.child_cells():
            continue
        keys = {layer_key(layout, index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        if any(CUT.match(names.name(key)) for key in keys) and all(names.routing(key) for key in keys):
            vias[cell.name] = keys
    return vias


def instance_text(layout, array):
    transformation = array.cplx_trans
    x, y = transformation.disp.x * layout.dbu, transformation.disp.y * layout.dbu
    text = f"{layout.cell(array.cell_index).name} {str(array.trans).split()[0]} at {x:.4f},{y:.4f}"
    if transformation.is_complex():
        text += f" ({transformation})"
    return text


def instance_name(layout, parent, array):
    for instance in parent.each_overlapping_inst(array.bbox(layout)):
        if instance.cell_inst == array:
            values = [str(value) for value in instance.properties().values()]
            return values[0] if values else ""
    return ""


class Comparison:
    def __init__(self, layouts, tops, names):
        self.layouts = layouts
        self.tops = tops
        self.names = names
        self.vias = [via_cells(layout, top, names) for layout, top in zip(layouts, tops)]
        self.shapes_only = defaultdict(lambda: [0, 0])
        self.vias_only = defaultdict(lambda: [0, 0])
        self.instances_only = ([], [])
        self.cells_only = ([], [])
        self.changed_cells = defaultdict(set)
        self.problems = []
        self.cell = None
        self.layer = None

    def run(self):
        diff = db.LayoutDiff()
        diff.on_dbu_differs = lambda base, changed: self.problems.append(
            f"database units differ: {base} in base, {changed} in changed")
        diff.on_begin_cell = lambda base, changed: self.safely(self.begin_cell, base, changed)
        diff.on_begin_layer = lambda info, base, changed: self.safely(self.begin_layer, info)
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", lambda shape, properties: self.safely(self.shape, 0))
            setattr(diff, f"on_{kind}_in_b_only", lambda shape, properties: self.safely(self.shape, 1))
        diff.on_instance_in_a_only = lambda array, properties: self.safely(self.instance, 0, array.dup())
        diff.on_instance_in_b_only = lambda array, properties: self.safely(self.instance, 1, array.dup())
        diff.on_cell_in_a_only = lambda cell: self.safely(self.cells_only[0].append, cell.name)
        diff.on_cell_in_b_only = lambda cell: self.safely(self.cells_only[1].append, cell.name)
        diff.compare(self.tops[0], self.tops[1], FLAGS, 0)

    def safely(self, function, *arguments):
        # the layout library reports an exception raised in a callback as a
        # warning and carries on, which would leave a difference uncounted
        try:
            function(*arguments)
        except Exception as error:
            self.problems.append(f"comparison stopped: {error!r}")

    def begin_cell(self, base, changed):
        self.cell = (base.name, changed.name)

    def begin_layer(self, info):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        self.shapes_only[self.layer][side] += 1
        self.changed_cells[self.cell[0]].add(self.names.name(self.layer))

    def instance(self, side, array):
        self.instances_only[side].append((self.cell[0], self.cell[side], array))

    def is_via(self, name):
        return name in self.vias[0] or name in self.vias[1]

    def sort_instances(self):
        """Via instances count on every layer of their via cell. Any other
        instance that differs is a cell moved, swapped, added or removed."""
        cells = ([], [])
        for side in (0, 1):
            layout = self.layouts[side]
            for parent, own_parent, array in self.instances_only[side]:
                master = layout.cell(array.cell_index).name
                if master in self.vias[side]:
                    for key in self.vias[side][master]:
                        self.vias_only[key][side] += 1
                else:
                    name = instance_name(layout, layout.cell(own_parent), array)
                    cells[side].append(Placed(parent, name, master, array))
                if parent != self.tops[0].name:
                    self.changed_cells[parent].add("instances")
        return pair_instances(cells, self.layouts)

    def below_metal(self, moves):
        lines = []
        for side, side_name in ((0, "base"), (1, "changed")):
            for name in self.cells_only[side]:
                if not self.is_via(name):
                    lines.append(f"cell only in {side_name}: {name}")
        for name, what in sorted(self.changed_cells.items()):
            if name != self.tops[0].name and not self.is_via(name):
                lines.append(f"content of cell {name} differs: {' '.join(sorted(what))}")
        for kind, parent, name, base, changed in moves:
            label = name or "(unnamed)"
            if kind == "removed":
                lines.append(f"instance removed in {parent}: {label} {base}")
            elif kind == "added":
                lines.append(f"instance added in {parent}: {label} {changed}")
            else:
                lines.append(f"instance {kind} in {parent}: {label} {base} -> {changed}")
        return lines


def place(entry):
    return (entry.parent, str(entry.array.cplx_trans))


def by_name(entry):
    return (entry.parent, entry.name) if entry.name else None


def change_kind(base, changed):
    if base.master == changed.master:
        return "moved"
    if place(base) != place(changed):
        return "moved and swapped to another master"
    return "swapped to another master"


def pair_instances(cells, layouts):
    """Pairs instances that differ by name first, then by placement, so that a
    move or a swap reads as one change."""
    base, changed = (dict(enumerate(side)) for side in cells)
    moves = []
    for key_of in (by_name, place):
        waiting = defaultdict(list)
        for number, entry in changed.items():
            waiting[key_of(entry)].append(number)
        for number, entry in sorted(base.items()):
            key = key_of(entry)
            if key is None or not waiting.get(key):
                continue
            other = changed.pop(waiting[key].pop(0))
            del base[number]
            moves.append((change_kind(entry, other), entry.parent, entry.name or other.name,
                          instance_text(layouts[0], entry.array), instance_text(layouts[1], other.array)))
    for entry in base.values():
        moves.append(("removed", entry.parent, entry.name, instance_text(layouts[0], entry.array), ""))
    for entry in changed.values():
        moves.append(("added", entry.parent, entry.name, "", instance_text(layouts[1], entry.array)))
    return moves


def compare(arguments, names):
    layouts = [read_layout(arguments.base, "base"), read_layout(arguments.changed, "changed")]
    tops = top_cells(layouts, arguments.top)
    counts = [shape_counts(layout, top) for layout, top in zip(layouts, tops)]
    comparison = Comparison(layouts, tops, names)
    comparison.run()
    if comparison.problems:
        raise ReadError("; ".join(comparison.problems))
    moves = comparison.sort_instances()

    keys = sorted(set(counts[0]) | set(counts[1]) | set(comparison.shapes_only) | set(comparison.vias_only))
    rows = []
    changed = set()
    for key in keys:
        shapes = comparison.shapes_only.get(key, [0, 0])
        vias = comparison.vias_only.get(key, [0, 0])
        if any(shapes) or any(vias):
            changed.add(names.name(key))
        if counts[0].get(key) or counts[1].get(key) or any(shapes) or any(vias):
            rows.append((names.name(key), names.purpose(key), f"{key[0]}/{key[1]}", counts[0].get(key, 0),
                         counts[1].get(key, 0), shapes[0], shapes[1], vias[0], vias[1]))

    below = [f"shapes differ on {name}, which is not a metal or cut layer"
             for name in names.sort(changed) if not routing(name)]
    below += comparison.below_metal(moves)
    return rows, names.sort(changed), below, tops[0].name, outside_cells(layouts, tops)


def table(rows):
    header = ("layer", "purpose", "gds", "base", "changed", "base only", "changed only",
              "vias base only", "vias changed only")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) if column < 3 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the released level")
    parser.add_argument("--changed", required=True, help="GDS of the changed level")
    parser.add_argument("--top", help="top cell, by default the single top cell of the base")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map (.lyp or .layermap)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--allowed", default="", help="names of the layers that may change")
    parser.add_argument("--expect", help="names of the layers that must change, and no others")
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    lines = [f"base: {arguments.base}", f"changed: {arguments.changed}", f"layer map: {arguments.layer_map}"]
    try:
        names = LayerNames(read_layer_map(arguments.layer_map))
        allowed = names.parse(arguments.allowed, "--allowed")
        expected = None if arguments.expect is None else names.parse(arguments.expect, "--expect")
        rows, changed, below, top, notes = compare(arguments, names)
    except ReadError as error:
        lines += ["", f"comparison failed: {error}", "", "FAIL"]
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"mask layers: cannot compare, {error}; FAIL")
        return 1

    outside = [name for name in changed if name not in allowed]
    faults = []
    if outside:
        faults.append(f"layers outside the allowed set changed: {' '.join(outside)}")
    if below:
        faults.append(f"changes below metal: {len(below)}")
    if expected is not None and expected != set(changed):
        missing = names.sort(expected - set(changed))
        extra = names.sort(set(changed) - expected)
        faults.append(f"changed layers differ from the expected ones (missing: {' '.join(missing) or 'none'}, "
                      f"extra: {' '.join(extra) or 'none'})")

    lines.append(f"top cell: {top}")
    lines += notes
    lines.append(f"allowed layers: {' '.join(names.sort(allowed)) or 'none'}")
    if expected is not None:
        lines.append(f"expected layers: {' '.join(names.sort(expected)) or 'none'}")

    lines += ["", "shapes by layer, each cell's own shapes counted once"]
    lines += table(rows)

    lines += ["", "changed layers (masks)"]
    lines += [f"  {name}" for name in changed] or ["  none"]

    lines += ["", "changes below metal"]
    lines += [f"  {line}" for line in below[:LISTED]] or ["  none"]
    if len(below) > LISTED:
        lines.append(f"  and {len(below) - LISTED} more")

    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    lines += ["", f"compared in {time.time() - started:.1f} s, peak memory {usage:.0f} MB"]
    lines += [""] + [f"FAIL {fault}" for fault in faults] + ([] if faults else ["PASS"])
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"mask layers: changed {' '.join(changed) or 'none'}; not allowed {' '.join(outside) or 'none'}; "
          f"below metal {len(below)}; {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
