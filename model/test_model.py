#!/usr/bin/env python3
"""Self-checks of the push model against floating-point physics."""

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pic_model as pm
from pic_model import CELL, Node, Record, FieldTile


def random_field(rng, e_max, t_max):
    return FieldTile([
        Node(*[rng.randint(-e_max, e_max) for _ in range(3)], *[rng.randint(-t_max, t_max) for _ in range(3)])
        for _ in range(pm.NODES * pm.NODES)
    ])


def random_record(rng, u_max):
    return Record(
        x=rng.randrange(CELL, 14 * CELL),
        y=rng.randrange(CELL, 14 * CELL),
        ux=rng.randint(-u_max, u_max),
        uy=rng.randint(-u_max, u_max),
        uz=rng.randint(-u_max, u_max),
        w=rng.randint(-(1 << 17), (1 << 17) - 1),
    )


def float_boris(u, e, t):
    um = u + e
    s = 2 * t / (1 + t @ t)
    v = um + np.cross(um, t)
    return um + np.cross(v, s) + e


# reciprocal square root

def test_reciprocal_sqrt_within_2_pow_minus_10():
    worst = 0.0
    for a in range(65536, 13 * 65536 + 1):
        exact = 1 / math.sqrt(a / 65536)
        error = abs(pm.reciprocal_sqrt(a) / 65536 - exact) / exact
        worst = max(worst, error)
    assert worst <= 2 ** -10, worst


# boris rotation

def test_boris_keeps_speed_without_e():
    rng = random.Random(1)
    zero = (0, 0, 0)
    for _ in range(20000):
        u = tuple(rng.randint(-9000, 9000) for _ in range(3))
        t = tuple(rng.randint(-131072, 131071) for _ in range(3))
        un = pm.boris(u, zero, t)
        speed_in = math.sqrt(sum(c * c for c in u)) / CELL
        speed_out = math.sqrt(sum(c * c for c in un)) / CELL
        assert abs(speed_out - speed_in) <= 1e-3, (u, t, speed_in, speed_out)


def test_boris_matches_float_push():
    rng = random.Random(2)
    for _ in range(20000):
        u = np.array([rng.randint(-8192, 8192) for _ in range(3)])
        e = np.array([rng.randint(-800, 800) for _ in range(3)])
        t = np.array([rng.randint(-98304, 98304) for _ in range(3)])
        un = np.array(pm.boris(tuple(u), tuple(e), tuple(t))) / CELL
        expected = float_boris(u / CELL, e / CELL, t / 65536)
        assert np.max(np.abs(un - expected)) <= 2e-3, (u, e, t, un, expected)


# gather

def test_gather_is_bilinear():
    rng = random.Random(3)
    field_tile = random_field(rng, 100000, 100000)
    for _ in range(5000):
        x = rng.randrange(0, 15 * CELL)
        y = rng.randrange(0, 15 * CELL)
        i, j, fx, fy = x >> 14, y >> 14, (x & 0x3FFF) / CELL, (y & 0x3FFF) / CELL
        result = pm.gather(field_tile, x, y)
        for c in range(6):
            corners = [field_tile.at(i + a, j + b).components()[c] for a, b in ((0, 0), (1, 0), (0, 1), (1, 1))]
            expected = (corners[0] * (1 - fx) * (1 - fy) + corners[1] * fx * (1 - fy)
                        + corners[2] * (1 - fx) * fy + corners[3] * fx * fy)
            assert abs(result[c] - expected) <= 4, (x, y, c, result[c], expected)


# charge conservation of the zigzag split

def shape(x, y, weight):
    """Bilinear charge of one particle on the node grid."""
    rho = np.zeros((pm.NODES + 1, pm.NODES + 1))
    i, j = int(x // 1), int(y // 1)
    fx, fy = x - i, y - j
    rho[i, j] += weight * (1 - fx) * (1 - fy)
    rho[i + 1, j] += weight * fx * (1 - fy)
    rho[i, j + 1] += weight * (1 - fx) * fy
    rho[i + 1, j + 1] += weight * fx * fy
    return rho


def divergence(jx, jy):
    result = jx.copy() + jy
    result[1:, :] -= jx[:-1, :]
    result[:, 1:] -= jy[:, :-1]
    return result


def float_deposit(segments, weight):
    """Jx and Jy of the model's segments in exact arithmetic, with each segment's midpoint weights."""
    jx = np.zeros((pm.NODES + 1, pm.NODES + 1))
    jy = np.zeros_like(jx)
    for segment in segments:
        dx = (segment.xb - segment.xa) / CELL
        dy = (segment.yb - segment.ya) / CELL
        wx = (segment.xa + segment.xb) / (2 * CELL) - segment.i
        wy = (segment.ya + segment.yb) / (2 * CELL) - segment.j
        jx[segment.i, segment.j] += weight * dx * (1 - wy)
        jx[segment.i, segment.j + 1] += weight * dx * wy
        jy[segment.i, segment.j] += weight * dy * (1 - wx)
        jy[segment.i + 1, segment.j] += weight * dy * wx
    return jx, jy


def model_deposit(contributions):
    jx = np.zeros((pm.NODES + 1, pm.NODES + 1))
    jy = np.zeros_like(jx)
    for segment in contributions:
        for (x, y), values in segment.items():
            jx[x, y] += values[0]
            jy[x, y] += values[1]
    return jx, jy


def conservation_particles(rng):
    for _ in range(3000):
        yield random_record(rng, CELL - 1)
    for _ in range(1000):
        x = rng.randint(2, 12) * CELL + rng.randint(-300, 300)
        y = rng.randint(2, 12) * CELL + rng.randint(-300, 300)
        yield Record(x, y, rng.randint(-600, 600), rng.randint(-600, 600), 0, rng.randint(-(1 << 17), (1 << 17) - 1))


def test_zigzag_conserves_charge():
    rng = random.Random(4)
    field_tile = random_field(rng, 0, 0)
    checked = 0
    for record in conservation_particles(rng):
        result = pm.push(field_tile, record)
        if not result.pushed:
            continue
        x2, y2 = result.record.x, result.record.y
        weight = record.w / (1 << 17)
        rho_change = shape(x2 / CELL, y2 / CELL, weight) - shape(record.x / CELL, record.y / CELL, weight)

        segments = pm.zigzag_segments(record.x, record.y, x2, y2)
        exact_jx, exact_jy = float_deposit(segments, weight)
        assert np.max(np.abs(divergence(exact_jx, exact_jy) + rho_change)) <= 1e-4, record

        # each segment rounds fx, fy and the split by less than one LSB (2^-8) apiece
        scale = 1 << 8
        jx, jy = model_deposit(result.contributions)
        assert np.max(np.abs(jx - exact_jx * scale)) <= 4, record
        assert np.max(np.abs(jy - exact_jy * scale)) <= 4, record
        assert np.max(np.abs(divergence(jx, jy) + rho_change * scale)) <= 8, record
        checked += 1
    assert checked > 3000


def test_jz_total_is_w_uz():
    rng = random.Random(5)
    field_tile = random_field(rng, 0, 0)
    for _ in range(3000):
        record = random_record(rng, CELL - 1)
        result = pm.push(field_tile, record)
        total = sum(values[2] for segment in result.contributions for values in segment.values())
        assert abs(total - record.w * record.uz / (1 << 23)) <= 2, record


def test_particle_adds_at_most_258_to_a_node():
    rng = random.Random(8)
    field_tile = random_field(rng, 0, 0)
    largest = 0
    for _ in range(20000):
        x = rng.randint(2, 12) * CELL + rng.choice((0, 1, rng.randrange(CELL), CELL - 1))
        y = rng.randint(2, 12) * CELL + rng.choice((0, 1, rng.randrange(CELL), CELL - 1))
        u = [rng.choice((-CELL, CELL - 1, rng.randint(-CELL, CELL - 1))) for _ in range(3)]
        record = Record(x, y, *u, rng.choice((-(1 << 17), (1 << 17) - 1)))
        totals = {}
        for segment in pm.push(field_tile, record).contributions:
            for node, values in segment.items():
                old = totals.get(node, (0, 0, 0))
                totals[node] = tuple(old[c] + values[c] for c in range(3))
        largest = max([largest] + [abs(value) for values in totals.values() for value in values])
    assert 250 <= largest <= 258, largest


# multiplies, formats and engine

def test_push_uses_55_multiplies():
    rng = random.Random(6)
    field_tile = random_field(rng, 400, 65536)
    pm.multiply_log = pm.MultiplyCounter()
    try:
        pushed = 0
        for _ in range(500):
            pushed += pm.push(field_tile, random_record(rng, 8192)).pushed
        assert pm.multiply_log.count == 55 * pushed
    finally:
        pm.multiply_log = None


def test_record_and_node_round_trip():
    rng = random.Random(7)
    for _ in range(1000):
        record = Record(rng.getrandbits(18), rng.getrandbits(18), *[rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(4)],
                        ident=rng.getrandbits(16), flags=rng.getrandbits(3), error=rng.getrandbits(1))
        assert Record.unpack(record.pack()) == record
        word = rng.getrandbits(128)
        assert Node.unpack(word).pack() == word


def test_odd_block_beats():
    records = [Record(CELL, CELL, 0, 0, 0, 0, ident=n) for n in range(3)]
    beats = pm.item_beats(pm.block_item(5, records, True))
    assert len(beats) == 3
    assert [last for _, last in beats] == [0, 0, 1]
    assert beats[2][0] >> 128 == 0
    assert pm.Header.unpack(beats[0][0]) == pm.Header(pm.KIND_BLOCK, unit=5, last=1, count=2)


def test_engine_round_robin_and_ninth_field_tile():
    field_tile = FieldTile([Node()] * 256)
    beats = []
    for unit in range(9):
        beats += pm.item_beats(pm.field_item(unit, field_tile))
    engine = pm.EngineModel()
    engine.run(beats)
    assert [tile for _, tile in engine.unit_tile] == list(range(8))
    assert engine.status.field_waiting == 1

    beats = pm.item_beats(pm.field_item(1, field_tile))
    beats += pm.item_beats(pm.block_item(1, [Record(CELL, CELL, 0, 0, 0, 0)], True))
    beats += pm.item_beats(pm.block_item(2, [Record(CELL, CELL, 0, 0, 0, 0)], True))
    engine = pm.EngineModel()
    engine.run(beats)
    assert engine.status.framing_error == 1
    assert [item.header.kind for item in engine.tiles[0].egress] == [pm.KIND_BLOCK, pm.KIND_CURRENT]
    assert all(item.header.tile == 0 for item in engine.tiles[0].egress)


def test_units_done_counts_current_tiles_that_leave():
    field_tile = FieldTile([Node()] * 256)
    marked = Record(CELL + 2, CELL, 0, 0, 0, 0)
    beats = pm.item_beats(pm.field_item(3, field_tile))
    beats += pm.item_beats(pm.block_item(3, [marked], False))
    beats += [(pm.Header(pm.KIND_CURRENT, unit=3, last=1).pack(), 1)]
    beats += pm.item_beats(pm.block_item(3, [marked] * 3, True))
    beats += pm.item_beats(pm.field_item(4, field_tile))
    beats += pm.item_beats(pm.block_item(4, [marked], True))
    beats += pm.item_beats(pm.field_item(5, field_tile))
    engine = pm.EngineModel()
    engine.run(beats)
    assert engine.status.framing_error == 1
    assert engine.tiles[0].egress[0].words[0] & 3 == pm.KIND_CURRENT
    currents = [item for tile in engine.tiles for item in tile.egress if item.header.kind == pm.KIND_CURRENT]
    assert len(currents) == 2
    assert engine.status.units_done == 2

    # the register stays at all ones
    engine = pm.EngineModel()
    engine.tiles[1].counters.current_tiles = pm.UNITS_DONE_MAX
    engine.run(pm.item_beats(pm.field_item(4, field_tile)) + pm.item_beats(pm.block_item(4, [marked], True)))
    assert engine.status.units_done == pm.UNITS_DONE_MAX


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
