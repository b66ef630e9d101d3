#!/usr/bin/env python3
"""Holds both levels to the specification's targets that sign-off does not measure."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import PHYSICAL, ChainTracer, CheckError, Design, kit_lefs, read_lefs  # noqa: E402

TILE_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 2.0
TILE_CHANNEL_UM = 12.0
SLVT_SHARE_PCT = 35.0
CHAIN_BALANCE_PCT = 5.0
TILE_CHAINS = range(4)
TOP_CHAINS = (32, 33)
TILE = "push_tile"
HOLD_CELLS_GOAL = 1500
HOLD_CELLS_KEY = "engine_hold_cells"
ENGINE_CELLS_ESTIMATE = 236000
TOP_CELLS_ESTIMATE = 12000
HOLD_CELL = re.compile(r"^(eco\d+_)?hold\d+$")
SPARE = re.compile(r"^spare_\d{2}_")


class Results:
    def __init__(self, pending=()):
        self.passed = 0
        self.failed = 0
        self.pending = set(pending)

    def goal(self, name, key, good, detail):
        """A project goal, open instead of failed while signoff/pending lists its key."""
        if not good and key in self.pending:
            print(f"OPEN {name}: {detail}, listed in signoff/pending as {key}")
            return
        self.target(name, good, detail)

    def target(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def info(self, name, detail):
        print(f"INFO {name}: {detail}")

    def not_applicable(self, name, detail):
        print(f"N/A {name}: {detail}")


def core_box(design, masters):
    height = next(masters[master].height for master, _ in design.components.values()
                  if master in masters and masters[master].cell_class == "CORE")
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + height)


def utilization(results, tile, masters):
    missing = sorted({master for master, _ in tile.components.values() if master not in masters})
    if missing:
        raise CheckError(f"no LEF for {', '.join(missing[:5])}")
    area = sum(masters[master].width * masters[master].height for master, _ in tile.components.values()
               if not PHYSICAL.match(master) or master.startswith("TAPCELL"))
    spares = [master for name, (master, _) in tile.components.items() if SPARE.match(name)]
    spare_area = sum(masters[master].width * masters[master].height for master in spares)
    x1, y1, x2, y2 = core_box(tile, masters)
    share = 100.0 * area / ((x2 - x1) * (y2 - y1))
    spare_share = 100.0 * spare_area / ((x2 - x1) * (y2 - y1))
    results.target("tile utilization", abs(share - TILE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                   f"{share:.1f}% of a {x2 - x1:.2f} x {y2 - y1:.2f} um core (cells, taps and macros, "
                   f"with {len(spares)} spare cells for {spare_share:.2f} points), "
                   f"target {TILE_UTILIZATION_PCT:g}% within {UTILIZATION_TOLERANCE:g} points")


def channels(results, engine, tile):
    width = tile.die[2] - tile.die[0]
    height = tile.die[3] - tile.die[1]
    boxes = {}
    for name, (master, placed) in engine.components.items():
        if master != TILE:
            continue
        if placed is None:
            raise CheckError(f"{name} is not placed")
        x, y, orientation = placed
        turned = orientation in ("E", "W", "FE", "FW")
        w, h = (height, width) if turned else (width, height)
        boxes[name] = (x, y, x + w, y + h)
    if len(boxes) != 8:
        raise CheckError(f"{len(boxes)} push_tile instances in {engine.path}, not 8")

    # the gap from each tile to its nearest neighbour east and north
    gaps = []
    for name, (x1, y1, x2, y2) in boxes.items():
        east = [ox1 - x2 for other, (ox1, oy1, ox2, oy2) in boxes.items()
                if other != name and ox1 >= x2 - 0.001 and oy1 < y2 and oy2 > y1]
        north = [oy1 - y2 for other, (ox1, oy1, ox2, oy2) in boxes.items()
                 if other != name and oy1 >= y2 - 0.001 and ox1 < x2 and ox2 > x1]
        if east:
            gaps.append((min(east), f"{name} east"))
        if north:
            gaps.append((min(north), f"{name} north"))
    overlaps = [where for gap, where in gaps if gap < -0.001]
    widest, where = max(gaps)
    results.target("channels between tiles", widest <= TILE_CHANNEL_UM and not overlaps,
                   f"widest {widest:.2f} um ({where}), narrowest {min(gaps)[0]:.2f} um, "
                   f"limit {TILE_CHANNEL_UM:g} um" + (f", overlaps at {', '.join(overlaps)}" if overlaps else ""))


def slvt_counts(design, masters):
    logic = [master for master, _ in design.components.values()
             if master in masters and masters[master].cell_class == "CORE" and not PHYSICAL.match(master)]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    return slvt, len(logic)


def spare_count(design):
    return sum(1 for name in design.components if SPARE.match(name))


def slvt_share(results, tile, engine, masters):
    tile_slvt, tile_cells = slvt_counts(tile, masters)
    top_slvt, top_cells = slvt_counts(engine, masters)
    copies = sum(1 for master, _ in engine.components.values() if master == TILE)
    tile_spares, top_spares = spare_count(tile), spare_count(engine)
    rows = [("push_tile", tile_slvt, tile_cells, tile_spares),
            ("pic_engine top logic", top_slvt, top_cells, top_spares),
            ("engine as placed", top_slvt + copies * tile_slvt, top_cells + copies * tile_cells,
             top_spares + copies * tile_spares)]
    for name, slvt, cells, spares in rows:
        share = 100.0 * slvt / cells if cells else 100.0
        results.target(f"SLVT share, {name}", cells > 0 and share <= SLVT_SHARE_PCT,
                       f"{slvt} of {cells} cells ({spares} of them spares), {share:.1f}%, "
                       f"limit {SLVT_SHARE_PCT:g}%")


def logic_cells(design, masters):
    return sum(1 for master, _ in design.components.values()
               if master in masters and masters[master].cell_class == "CORE" and not PHYSICAL.match(master))


def added_cells(results, tile, engine, masters):
    hold = sum(1 for name in engine.components if HOLD_CELL.match(name))
    results.goal("hold cells, pic_engine top", HOLD_CELLS_KEY, hold <= HOLD_CELLS_GOAL,
                 f"{hold} cells named hold, goal at most {HOLD_CELLS_GOAL}")
    copies = sum(1 for master, _ in engine.components.values() if master == TILE)
    top = logic_cells(engine, masters)
    placed = top + copies * logic_cells(tile, masters)
    spares = spare_count(engine) + copies * spare_count(tile)
    results.info("cells as placed, pic_engine top", f"{top}, {spare_count(engine)} of them spares, against the "
                 f"estimate of {TOP_CELLS_ESTIMATE} of logic")
    results.info("cells as placed, engine", f"{placed} in the top and {copies} tiles, {spares} of them spares, "
                 f"against the estimate of about {ENGINE_CELLS_ESTIMATE}")


def read_pending(path):
    """Keys of signoff/pending rows that name no check, which are the project's own."""
    keys = []
    if path is None:
        return keys
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.append(words[0])
    return keys


def chain_balance(results, tile, engine, masters):
    tile_tracer = ChainTracer(tile, masters)
    engine_tracer = ChainTracer(engine, masters, {TILE: tile})
    for name, tracer, numbers in (("push_tile", tile_tracer, TILE_CHAINS),
                                  ("pic_engine top", engine_tracer, TOP_CHAINS)):
        lengths = {number: tracer.trace(number).length for number in numbers}
        mean = sum(lengths.values()) / len(lengths)
        spread = max(abs(length - mean) for length in lengths.values()) / mean * 100.0
        listed = ", ".join(f"{number}: {length}" for number, length in lengths.items())
        results.target(f"chain balance, {name}", spread <= CHAIN_BALANCE_PCT,
                       f"chains {listed} cells, largest deviation {spread:.2f}% of the mean, "
                       f"limit {CHAIN_BALANCE_PCT:g}%")


def clock_slew_limits(folder):
    limits = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sdc"))):
        for line in open(path):
            line = line.split("#", 1)[0]
            if "set_max_transition" in line and "-clock_path" in line:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line)
                limits.setdefault(os.path.basename(path), []).append(float(value.group(1)) if value else None)
    return limits


def read_clock_reports(folder):
    reports = {}
    for path in sorted(glob.glob(os.path.join(folder, "*", "*_*.txt"))):
        level = os.path.basename(os.path.dirname(path))
        corner, mode = os.path.basename(path)[:-4].split("_", 1)
        reports[(level, corner, mode)] = open(path).read()
    return reports


def clock_figures(results, args):
    reports = read_clock_reports(args.clock_reports)
    limits = clock_slew_limits(args.constraints)
    if not reports:
        results.target("clock reports", False, f"none under {args.clock_reports}")
        return
    built = {key: text for key, text in reports.items() if not text.startswith("no clock tree")}
    for level in ("push_tile", "pic_engine"):
        pending = [text.strip() for key, text in reports.items() if key[0] == level and key not in built]
        if pending:
            detail = pending[0]
            if args.final:
                results.target(f"clock tree, {level}", False, detail)
            else:
                results.not_applicable(f"clock skew and insertion delay, {level}", detail)
    for (level, corner, mode), text in sorted(built.items()):
        for match in re.finditer(r"^clock (\S+) sinks (\d+) insertion_min (\S+) insertion_mean (\S+) "
                                 r"insertion_max (\S+) skew (\S+)", text, re.M):
            clock, sinks, low, mean, high, skew = match.groups()
            results.info(f"clock {clock}, {level}, {corner}, {mode}",
                         f"{sinks} sinks, insertion {low} to {high} ps (mean {mean}), skew {skew} ps")

    if not limits:
        results.not_applicable("clock-pin slew", "no SDC sets set_max_transition -clock_path, so the "
                                                 "specification's clock slew measurement does not apply")
        return
    for sdc, values in limits.items():
        level, mode = sdc[:-4].rsplit(".", 1) if sdc.count(".") >= 2 else (sdc[:-4], "")
        if None in values:
            results.target(f"clock-pin slew, {sdc}", False, "the limit could not be read")
            continue
        limit = min(values)
        keys = [key for key in reports if key[0] == level and key[2] == mode]
        if not keys:
            results.target(f"clock-pin slew, {sdc}", False, f"no clock report of {level} in mode {mode}")
            continue
        for key in sorted(keys):
            text = reports[key]
            if key not in built:
                if args.final:
                    results.target(f"clock-pin slew, {level}, {key[1]}, {mode}", False, text.strip())
                else:
                    results.not_applicable(f"clock-pin slew, {level}, {key[1]}, {mode}", text.strip())
                continue
            match = re.search(r"^clock_slew pins (\d+) worst (\S+) at (\S*)", text, re.M)
            if not match:
                results.target(f"clock-pin slew, {level}, {key[1]}, {mode}", False, "no slew in the report")
                continue
            pins, worst, pin = match.groups()
            results.target(f"clock-pin slew, {level}, {key[1]}, {mode}", float(worst) <= limit,
                           f"worst {worst} ps at {pin} of {pins} clock pins, limit {limit:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the SDC files")
    parser.add_argument("--clock-reports", required=True)
    parser.add_argument("--final", action="store_true", help="a level without a clock tree fails")
    parser.add_argument("--pending", help="signoff/pending, whose own rows hold goals open")
    args = parser.parse_args()

    results = Results(read_pending(args.pending))
    try:
        masters = read_lefs(kit_lefs(args.kit))
        tile = Design(args.tile_def)
        engine = Design(args.engine_def)
        utilization(results, tile, masters)
        channels(results, engine, tile)
        slvt_share(results, tile, engine, masters)
        chain_balance(results, tile, engine, masters)
        added_cells(results, tile, engine, masters)
        clock_figures(results, args)
    except CheckError as error:
        results.target("inputs", False, str(error))
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
