"""Bit-accurate model of the Penafiel-PIC push tile and engine.

The arithmetic follows the interface manual ("Penafiel-PIC interface"), section "Push arithmetic", and the
items follow its section "Stream items".
"""

import math
from dataclasses import dataclass, field, replace

NODES = 16
TILES = 8
CELL = 1 << 14
POSITION_LIMIT = 15 * CELL
VELOCITY_LIMIT = CELL
UNIT_PARTICLE_LIMIT = 2048
SUM_BITS = 21
UNITS_DONE_MAX = 0xFFFFFFFF

KIND_FIELD = 0
KIND_BLOCK = 1
KIND_CURRENT = 2
KIND_RESERVED = 3

# row-bus word kinds into a tile
WORD_HEADER = 0
WORD_FIELD = 1
WORD_PARTICLE = 2

# egress word kinds out of a tile
OUT_HEADER = 0
OUT_PARTICLE = 1
OUT_CURRENT = 2

MASK128 = (1 << 128) - 1

SEED = [round(65536 / math.sqrt(1 + (k + 0.5) / 16)) for k in range(48)]


class OperandRangeError(AssertionError):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap18(value):
    return wrap(value, 18)


def field_get(word, low, width, signed=False):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def field_put(value, low, width):
    return (value & ((1 << width) - 1)) << low


# multiplier with operand checks

class MultiplyCounter:
    def __init__(self):
        self.count = 0
        self.smallest = 0
        self.largest = 0

    def note(self, a, b):
        self.count += 1
        self.smallest = min(self.smallest, a, b)
        self.largest = max(self.largest, a, b)


multiply_log = None


def mul(a, b, shift):
    if not (-(1 << 17) <= a < (1 << 17) and -(1 << 17) <= b < (1 << 17)):
        raise OperandRangeError(f"multiply operand out of 18-bit range: {a} * {b}")
    if multiply_log is not None:
        multiply_log.note(a, b)
    return (a * b) >> shift


def cross(p, q):
    return (
        mul(p[1], q[2], 16) - mul(p[2], q[1], 16),
        mul(p[2], q[0], 16) - mul(p[0], q[2], 16),
        mul(p[0], q[1], 16) - mul(p[1], q[0], 16),
    )


# records and nodes

@dataclass(frozen=True)
class Record:
    x: int
    y: int
    ux: int
    uy: int
    uz: int
    w: int
    ident: int = 0
    flags: int = 0
    error: int = 0

    def pack(self):
        return (
            field_put(self.x, 0, 18)
            | field_put(self.y, 18, 18)
            | field_put(self.ux, 36, 18)
            | field_put(self.uy, 54, 18)
            | field_put(self.uz, 72, 18)
            | field_put(self.w, 90, 18)
            | field_put(self.ident, 108, 16)
            | field_put(self.flags, 124, 3)
            | field_put(self.error, 127, 1)
        )

    @staticmethod
    def unpack(word):
        return Record(
            x=field_get(word, 0, 18),
            y=field_get(word, 18, 18),
            ux=field_get(word, 36, 18, True),
            uy=field_get(word, 54, 18, True),
            uz=field_get(word, 72, 18, True),
            w=field_get(word, 90, 18, True),
            ident=field_get(word, 108, 16),
            flags=field_get(word, 124, 3),
            error=field_get(word, 127, 1),
        )


@dataclass(frozen=True)
class Node:
    ex: int = 0
    ey: int = 0
    ez: int = 0
    bx: int = 0
    by: int = 0
    bz: int = 0
    spare: int = 0

    def components(self):
        return (self.ex, self.ey, self.ez, self.bx, self.by, self.bz)

    def pack(self):
        word = 0
        for position, value in enumerate(self.components()):
            word |= field_put(value, 18 * position, 18)
        return word | field_put(self.spare, 108, 20)

    @staticmethod
    def unpack(word):
        values = [field_get(word, 18 * position, 18, True) for position in range(6)]
        return Node(*values, spare=field_get(word, 108, 20))


class FieldTile:
    def __init__(self, nodes):
        assert len(nodes) == NODES * NODES
        self.nodes = list(nodes)

    def at(self, x, y):
        return self.nodes[NODES * y + x]

    def words(self):
        return [node.pack() for node in self.nodes]


# push arithmetic

def gather(field_tile, x, y):
    i = x >> 14
    j = y >> 14
    fx = x & 0x3FFF
    fy = y & 0x3FFF
    n00 = field_tile.at(i, j).components()
    n10 = field_tile.at(i + 1, j).components()
    n01 = field_tile.at(i, j + 1).components()
    n11 = field_tile.at(i + 1, j + 1).components()
    result = []
    for c in range(6):
        d0 = (n10[c] - n00[c]) >> 1
        d1 = (n11[c] - n01[c]) >> 1
        a0 = wrap18(n00[c] + mul(d0, fx, 13))
        a1 = wrap18(n01[c] + mul(d1, fx, 13))
        d2 = (a1 - a0) >> 1
        result.append(wrap18(a0 + mul(d2, fy, 13)))
    return tuple(result)


def reciprocal_sqrt(a):
    """1 / sqrt(a) for a from 1 to 13, both with 16 fraction bits."""
    ex = 1 if a >= 262144 else 0
    m = a >> (2 * ex)
    k = (m - 65536) >> 12
    assert 0 <= k < 48
    y0 = SEED[k] >> ex
    p1 = mul(y0, y0, 16)
    p2 = mul(a >> 3, p1, 13)
    h = (196608 - p2) >> 1
    return mul(y0, h, 16)


def boris(u, e, t):
    um = tuple(wrap18(u[c] + e[c]) for c in range(3))
    q = mul(t[0], t[0], 16) + mul(t[1], t[1], 16) + mul(t[2], t[2], 16)
    r = reciprocal_sqrt(65536 + q)
    r2 = mul(r, r, 16)
    s = tuple(mul(r2, t[c], 15) for c in range(3))
    rotation = cross(um, t)
    v = tuple(wrap18(um[c] + rotation[c]) for c in range(3))
    kick = cross(v, s)
    up = tuple(wrap18(um[c] + kick[c]) for c in range(3))
    return tuple(wrap18(up[c] + e[c]) for c in range(3))


@dataclass(frozen=True)
class Segment:
    xa: int
    ya: int
    xb: int
    yb: int
    i: int
    j: int


def zigzag_segments(x, y, x2, y2):
    i1, j1 = x >> 14, y >> 14
    i2, j2 = x2 >> 14, y2 >> 14
    xr = (x + x2) >> 1 if i1 == i2 else max(i1, i2) << 14
    yr = (y + y2) >> 1 if j1 == j2 else max(j1, j2) << 14
    return (Segment(x, y, xr, yr, i1, j1), Segment(xr, yr, x2, y2, i2, j2))


def segment_currents(segment, w, fz):
    """Contributions of one segment as {(node x, node y): (jx, jy, jz)}."""
    fx = mul(w, segment.xb - segment.xa, 23)
    fy = mul(w, segment.yb - segment.ya, 23)
    wx = ((segment.xa + segment.xb) >> 1) - (segment.i << 14)
    wy = ((segment.ya + segment.yb) >> 1) - (segment.j << 14)
    assert 0 <= wx < CELL and 0 <= wy < CELL
    jxh = mul(fx, wy, 14)
    jxl = fx - jxh
    jyh = mul(fy, wx, 14)
    jyl = fy - jyh
    zh = mul(fz, wy, 14)
    zl = fz - zh
    z11 = mul(zh, wx, 14)
    z01 = zh - z11
    z10 = mul(zl, wx, 14)
    z00 = zl - z10
    i, j = segment.i, segment.j
    return {
        (i, j): (jxl, jyl, z00),
        (i + 1, j): (0, jyh, z10),
        (i, j + 1): (jxh, 0, z01),
        (i + 1, j + 1): (0, 0, z11),
    }


@dataclass
class PushResult:
    record: Record
    pushed: bool
    contributions: list = field(default_factory=list)


def push(field_tile, record):
    """Push one record; contributions is a list of per-segment node dictionaries."""
    if record.x >= POSITION_LIMIT or record.y >= POSITION_LIMIT:
        return PushResult(replace(record, error=1), False)

    gathered = gather(field_tile, record.x, record.y)
    e = gathered[0:3]
    t = gathered[3:6]
    uxn, uyn, uzn = boris((record.ux, record.uy, record.uz), e, t)
    x2 = record.x + uxn
    y2 = record.y + uyn

    position_bad = not (0 <= x2 < POSITION_LIMIT and 0 <= y2 < POSITION_LIMIT)
    velocity_bad = any(not (-VELOCITY_LIMIT <= value < VELOCITY_LIMIT) for value in (uxn, uyn, uzn))
    if position_bad or velocity_bad:
        return PushResult(replace(record, error=1), False)

    fz = mul(record.w, uzn, 24)
    contributions = [segment_currents(segment, record.w, fz) for segment in zigzag_segments(record.x, record.y, x2, y2)]
    pushed = replace(record, x=x2, y=y2, ux=uxn, uy=uyn, uz=uzn)
    return PushResult(pushed, True, contributions)


# current banks

def bank_of(x, y):
    return 2 * (y & 1) + (x & 1)


def group_of(x, y):
    return 8 * (y >> 1) + (x >> 1)


class CurrentBanks:
    """Four banks of 64 nodes, bank 2 py + px, each node (jx, jy, jz) modulo 2^21."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.banks = [[(0, 0, 0) for _ in range(64)] for _ in range(4)]

    def add_segment(self, contributions):
        touched = set()
        for (x, y), values in contributions.items():
            bank = bank_of(x, y)
            assert bank not in touched
            touched.add(bank)
            address = group_of(x, y)
            old = self.banks[bank][address]
            self.banks[bank][address] = tuple(wrap(old[c] + values[c], SUM_BITS) for c in range(3))

    def node(self, x, y):
        return self.banks[bank_of(x, y)][group_of(x, y)]

    @staticmethod
    def pack_node(values):
        jx, jy, jz = values
        return field_put(jx, 0, 21) | field_put(jy, 21, 21) | field_put(jz, 42, 21)

    def group_words(self, group):
        """Low and high 128-bit words of a 2x2 node group."""
        gx, gy = group % 8, group // 8
        low = self.pack_node(self.node(2 * gx, 2 * gy)) | (self.pack_node(self.node(2 * gx + 1, 2 * gy)) << 64)
        high = self.pack_node(self.node(2 * gx, 2 * gy + 1)) | (self.pack_node(self.node(2 * gx + 1, 2 * gy + 1)) << 64)
        return low, high

    def words(self):
        result = []
        for group in range(64):
            result.extend(self.group_words(group))
        return result


# items

@dataclass
class Header:
    kind: int
    unit: int = 0
    last: int = 0
    count: int = 0
    tile: int = 0

    def pack(self):
        return (
            field_put(self.kind, 0, 2)
            | field_put(self.last, 2, 1)
            | field_put(self.unit, 8, 8)
            | field_put(self.count, 16, 8)
            | field_put(self.tile, 27, 3)
        )

    @staticmethod
    def unpack(word):
        return Header(
            kind=field_get(word, 0, 2),
            last=field_get(word, 2, 1),
            unit=field_get(word, 8, 8),
            count=field_get(word, 16, 8),
            tile=field_get(word, 27, 3),
        )


@dataclass
class Item:
    header: Header
    words: list


def field_item(unit, field_tile):
    return Item(Header(KIND_FIELD, unit=unit), field_tile.words())


def block_item(unit, records, last):
    assert 1 <= len(records) <= 256
    return Item(Header(KIND_BLOCK, unit=unit, last=int(last), count=len(records) - 1), [r.pack() for r in records])


def item_tile_words(item, payload_kind):
    """Row-bus or tile egress words of an item as (kind, data, last)."""
    words = [(WORD_HEADER, item.header.pack(), 0)]
    words.extend((payload_kind, data, 0) for data in item.words)
    kind, data, _ = words[-1]
    words[-1] = (kind, data, 1)
    return words


def item_beats(item):
    """256-bit stream beats of an item as (data, last)."""
    beats = [item.header.pack()]
    if item.header.kind == KIND_CURRENT:
        payload = item.words
        for group in range(len(payload) // 2):
            beats.append(payload[2 * group] | (payload[2 * group + 1] << 128))
    else:
        payload = item.words
        for index in range(0, len(payload), 2):
            low = payload[index]
            high = payload[index + 1] if index + 1 < len(payload) else 0
            beats.append(low | (high << 128))
    return [(data, int(index == len(beats) - 1)) for index, data in enumerate(beats)]


# push tile

@dataclass
class TileCounters:
    outside: int = 0
    overflow_units: int = 0
    particles: int = 0
    current_tiles: int = 0


class PushTileModel:
    """Egress item sequence of one push tile, in order."""

    def __init__(self, index=0):
        self.index = index
        self.field_tile = None
        self.banks = CurrentBanks()
        self.unit_particles = 0
        self.counters = TileCounters()
        self.egress = []

    def take(self, item):
        if item.header.kind == KIND_FIELD:
            self.start_unit(item)
        elif item.header.kind == KIND_BLOCK:
            self.push_block(item)
        else:
            raise ValueError("a push tile takes only field tiles and particle blocks")

    def start_unit(self, item):
        self.field_tile = FieldTile([Node.unpack(word) for word in item.words])
        self.unit_particles = 0
        self.banks.clear()

    def push_block(self, item):
        assert self.field_tile is not None
        records = [Record.unpack(word) for word in item.words]
        assert len(records) == item.header.count + 1
        pushed_words = []
        for record in records:
            result = push(self.field_tile, record)
            if result.pushed:
                for contributions in result.contributions:
                    self.banks.add_segment(contributions)
            else:
                self.counters.outside += 1
            pushed_words.append(result.record.pack())
        self.counters.particles += len(records)

        before = self.unit_particles
        self.unit_particles += len(records)
        if before <= UNIT_PARTICLE_LIMIT < self.unit_particles:
            self.counters.overflow_units += 1

        header = replace(item.header, tile=self.index)
        self.egress.append(Item(header, pushed_words))
        if item.header.last:
            current = Header(KIND_CURRENT, unit=item.header.unit, last=1, tile=self.index)
            self.egress.append(Item(current, self.banks.words()))
            self.counters.current_tiles += 1
            self.field_tile = None


# engine

@dataclass
class EngineStatus:
    framing_error: int = 0
    field_waiting: int = 0
    outside_count: int = 0
    overflow_tiles: int = 0
    particles: int = 0
    units_done: int = 0


class EngineModel:
    """Ingress beats in, per-tile egress items out.

    A tile counts as free for a field tile once its previous unit has had its last block, and a unit
    is closed once that block has been pushed, because the model has no time. A sender that opens a
    unit only after the unit it replaces has closed sees the same assignment in the engine.
    """

    def __init__(self):
        self.tiles = [PushTileModel(index) for index in range(TILES)]
        self.free = [True] * TILES
        self.pointer = 0
        self.open_units = {}
        self.status = EngineStatus()
        self.unit_tile = []
        self.stalled = False

    def run(self, beats):
        position = 0
        while position < len(beats) and not self.stalled:
            header = Header.unpack(beats[position][0] & MASK128)
            length = self.item_length(header)
            item_beats_in = beats[position:position + length]
            if len(item_beats_in) < length:
                raise ValueError("ingress stream ends inside an item")
            lasts = [last for _, last in item_beats_in]
            if lasts != [0] * (length - 1) + [1]:
                self.status.framing_error = 1
            self.dispatch(header, [data for data, _ in item_beats_in[1:]])
            position += length
        for tile in self.tiles:
            self.status.outside_count += tile.counters.outside
            self.status.particles += tile.counters.particles
            if tile.counters.overflow_units:
                self.status.overflow_tiles |= 1 << tile.index
            self.status.units_done += tile.counters.current_tiles
        self.status.units_done = min(self.status.units_done, UNITS_DONE_MAX)
        return self.status

    @staticmethod
    def item_length(header):
        if header.kind == KIND_FIELD:
            return 1 + NODES * NODES // 2
        if header.kind == KIND_BLOCK:
            return 1 + (header.count + 2) // 2
        return 1

    def dispatch(self, header, payload_beats):
        if header.kind in (KIND_CURRENT, KIND_RESERVED):
            self.status.framing_error = 1
            return

        if header.kind == KIND_FIELD:
            words = []
            for data in payload_beats:
                words.extend((data & MASK128, data >> 128))
            for offset in range(TILES):
                tile = (self.pointer + offset) % TILES
                if self.free[tile]:
                    break
            else:
                self.status.field_waiting = 1
                self.stalled = True
                return
            self.pointer = (tile + 1) % TILES
            self.free[tile] = False
            self.open_units[header.unit] = tile
            self.unit_tile.append((header.unit, tile))
            self.tiles[tile].take(Item(header, words))
            return

        records = header.count + 1
        words = []
        for data in payload_beats:
            words.extend((data & MASK128, data >> 128))
        words = words[:records]
        tile = self.open_units.get(header.unit)
        if tile is None:
            self.status.framing_error = 1
            return
        self.tiles[tile].take(Item(header, words))
        if header.last:
            self.free[tile] = True
            del self.open_units[header.unit]
