"""Bit-exact reference model of the Kalimba-LOD function."""

import struct
from typing import NamedTuple

# FP32

FP32_QNAN = 0x7FC00000
FP32_INF = 0x7F800000


def fp32_split(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def fp32_is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def round_to_fp32(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to FP32.

    Rounding is to nearest, ties to even, with an unbounded exponent. A result below the normal range after that
    rounding is flushed to zero of the same sign, and one above it becomes infinity.
    """
    width = magnitude.bit_length()
    if width > 24:
        dropped = width - 24
        kept = magnitude >> dropped
        rest = magnitude & ((1 << dropped) - 1)
        half = 1 << (dropped - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        exponent += dropped
        if kept >> 24:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width

    biased = exponent + 23 + 127
    if biased >= 255:
        return sign << 31 | FP32_INF
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | (kept & 0x7FFFFF)


def fmul(a, b):
    sign_a, exp_a, frac_a = fp32_split(a)
    sign_b, exp_b, frac_b = fp32_split(b)
    sign = sign_a ^ sign_b
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN

    # Subnormal inputs read as zero
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    if exp_a == 0xFF or exp_b == 0xFF:
        if zero_a or zero_b:
            return FP32_QNAN
        return sign << 31 | FP32_INF
    if zero_a or zero_b:
        return sign << 31

    product = (frac_a | 0x800000) * (frac_b | 0x800000)
    return round_to_fp32(sign, product, exp_a + exp_b - 300)


def fadd(a, b):
    sign_a, exp_a, frac_a = fp32_split(a)
    sign_b, exp_b, frac_b = fp32_split(b)
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN

    # Infinities
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else FP32_QNAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # Zeros, subnormals included
    if exp_a == 0 and exp_b == 0:
        return (sign_a & sign_b) << 31
    if exp_a == 0:
        return b
    if exp_b == 0:
        return a

    # Exact sum, then one rounding
    value_a = -(frac_a | 0x800000) if sign_a else (frac_a | 0x800000)
    value_b = -(frac_b | 0x800000) if sign_b else (frac_b | 0x800000)
    low = min(exp_a, exp_b)
    total = (value_a << (exp_a - low)) + (value_b << (exp_b - low))
    if total == 0:
        return 0
    return round_to_fp32(int(total < 0), abs(total), low - 150)


def fp32_scale_down(x, shift):
    """x * 2**-shift, exact, with a result below the normal range flushed to zero."""
    sign, exponent, _ = fp32_split(x)
    if exponent == 0xFF:
        return x
    if exponent - shift <= 0:
        return sign << 31
    return x - (shift << 23)


def fp32_to_float(x):
    if (x >> 23) & 0xFF == 0:
        x &= 0x80000000
    return struct.unpack("<f", struct.pack("<I", x))[0]


def fp32_less_equal(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return False
    return fp32_to_float(a) <= fp32_to_float(b)


# Hit record and depth

NO_NEIGHBOR = 0xFFFFF
MAX_DEPTH = 5


class Hit(NamedTuple):
    distance: int
    cone_width: int
    cone_spread: int
    edge_length: int
    u: int
    v: int
    subtri: int
    nbr0: int
    nbr1: int
    nbr2: int
    hit_tag: int

    @property
    def neighbors(self):
        return (self.nbr0, self.nbr1, self.nbr2)


HIT_FIELDS = (
    ("distance", 0, 32),
    ("cone_width", 32, 32),
    ("cone_spread", 64, 32),
    ("edge_length", 96, 32),
    ("u", 128, 16),
    ("v", 144, 16),
    ("subtri", 160, 20),
    ("nbr0", 180, 20),
    ("nbr1", 200, 20),
    ("nbr2", 220, 20),
    ("hit_tag", 240, 16),
)


def pack_hit(hit):
    record = 0
    for name, low, width in HIT_FIELDS:
        value = getattr(hit, name)
        assert 0 <= value < 1 << width, name
        record |= value << low
    return record


def unpack_hit(record):
    return Hit(**{name: (record >> low) & ((1 << width) - 1) for name, low, width in HIT_FIELDS})


def footprint_width(hit):
    return fadd(fmul(hit.cone_spread, hit.distance), hit.cone_width)


def natural_depth(hit):
    """Depth before the bias: the first d whose scaled edge length fits the cone width."""
    width = footprint_width(hit)
    for depth in range(MAX_DEPTH + 1):
        if fp32_less_equal(fp32_scale_down(hit.edge_length, depth), width):
            return depth
    return MAX_DEPTH


def signed_bias(register_value):
    bias = register_value & 0xF
    return bias - 16 if bias & 0x8 else bias


def select_depth(natural, bias):
    return min(max(natural + bias, 0), MAX_DEPTH)


def select_row(u, v, depth):
    """Row holding the base of the microtriangle that contains the hit.

    The strip between rows r0 - 1 and r0 holds upright microtriangles, based on row r0, and inverted ones, based
    on row r0 - 1. Fractional parts of u and v at this depth that sum to more than one mark an inverted one, and a
    sum of exactly one counts as upright. Strip 1 has no inverted microtriangle inside the subtriangle, so the row
    stays within 1 to 2^depth even for a hit with u + v > 1.
    """
    strip_row = (1 << depth) - ((v << depth) >> 16)
    fraction_u = (u << depth) & 0xFFFF
    fraction_v = (v << depth) & 0xFFFF
    if fraction_u + fraction_v > 0x10000 and strip_row > 1:
        return strip_row - 1
    return strip_row


# Edge table

EDGE_TABLE_SIZE = 32


class EdgeTable:
    """Levels of recently entered subtriangles, replaced in the order they were entered."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.subtri = [None] * EDGE_TABLE_SIZE
        self.level = [0] * EDGE_TABLE_SIZE
        self.next_entry = 0

    def find(self, index):
        if index == NO_NEIGHBOR:
            return None
        for entry, held in enumerate(self.subtri):
            if held == index:
                return entry
        return None

    def lookup(self, index):
        entry = self.find(index)
        return None if entry is None else self.level[entry]

    def agree(self, subtri, neighbors, depth):
        """Agreed levels of the three edges, then the table update for this hit."""
        agreed = []
        for neighbor in neighbors:
            level = self.lookup(neighbor)
            agreed.append(depth if level is None else min(depth, level))

        entry = self.find(subtri)
        if entry is None:
            entry = self.next_entry
            self.subtri[entry] = subtri
            self.next_entry = (entry + 1) % EDGE_TABLE_SIZE
        self.level[entry] = depth
        return tuple(agreed)

    def contents(self):
        return {held: self.level[entry] for entry, held in enumerate(self.subtri) if held is not None}


# Compressed block

ANCHOR_BITS = (0, 11, 22)
SHIFT_BIT = {level: 40 + 16 * (level - 1) for level in range(1, 6)}
BIAS_BIT = {level: 48 + 16 * (level - 1) for level in range(1, 6)}
RESIDUAL_FIELDS = {
    1: (128, 8, 3),
    2: (152, 6, 9),
    3: (206, 4, 30),
    4: (326, 2, 108),
    5: (542, 1, 408),
}


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class Block(NamedTuple):
    anchors: tuple
    shifts: dict
    biases: dict
    residuals: dict


def parse_block(block_bits):
    anchors = tuple(bits(block_bits, low, 11) for low in ANCHOR_BITS)
    shifts = {level: bits(block_bits, SHIFT_BIT[level], 3) for level in range(1, 6)}
    biases = {}
    for level in range(1, 6):
        raw = bits(block_bits, BIAS_BIT[level], 8)
        biases[level] = raw - 256 if raw & 0x80 else raw
    residuals = {}
    for level, (first, width, count) in RESIDUAL_FIELDS.items():
        residuals[level] = [bits(block_bits, first + width * j, width) for j in range(count)]
    return Block(anchors, shifts, biases, residuals)


def build_block(anchors, shifts, biases, residuals, filler=0):
    """Block bits from its fields, with unused bits taken from filler."""
    used = 0
    block_bits = 0

    def put(value, low, width):
        nonlocal used, block_bits
        assert 0 <= value < 1 << width
        block_bits |= value << low
        used |= ((1 << width) - 1) << low

    for anchor, low in zip(anchors, ANCHOR_BITS):
        put(anchor, low, 11)
    for level in range(1, 6):
        put(shifts[level], SHIFT_BIT[level], 3)
        put(biases[level] & 0xFF, BIAS_BIT[level], 8)
        first, width, count = RESIDUAL_FIELDS[level]
        assert len(residuals[level]) == count
        for j, residual in enumerate(residuals[level]):
            put(residual, first + width * j, width)
    unused = ((1 << 1024) - 1) & ~used
    return block_bits | (filler & unused)


# Lattice

def vertex_count(level):
    side = 1 << level
    return (side + 1) * (side + 2) // 2


def new_vertices(level):
    """New vertices of a level in residual order."""
    side = 1 << level
    return [(row, k) for row in range(side + 1) for k in range(row + 1) if row & 1 or k & 1]


def parents(row, k):
    if row & 1 and k & 1:
        return (row - 1, k - 1), (row + 1, k + 1)
    if row & 1:
        return (row - 1, k), (row + 1, k)
    return (row, k - 1), (row, k + 1)


def edge_of(row, k, level):
    """Edge that holds a vertex other than a corner, or None."""
    if k == 0:
        return 0
    if row == 1 << level:
        return 1
    if k == row:
        return 2
    return None


def decode_lattice(block, depth, agreed):
    """Level-depth lattice as a list of rows, row R holding R + 1 values."""
    lattice = [[block.anchors[0]], [block.anchors[1], block.anchors[2]]]
    for level in range(1, depth + 1):
        side = 1 << level
        finer = [[None] * (row + 1) for row in range(side + 1)]
        for row, values in enumerate(lattice):
            for k, value in enumerate(values):
                finer[2 * row][2 * k] = value

        shift = block.shifts[level]
        bias = block.biases[level]
        for j, (row, k) in enumerate(new_vertices(level)):
            (row0, k0), (row1, k1) = parents(row, k)
            prediction = (finer[row0][k0] + finer[row1][k1] + 1) >> 1
            edge = edge_of(row, k, level)
            if edge is not None and agreed[edge] < level:
                finer[row][k] = prediction
            else:
                correction = (block.residuals[level][j] + bias) << shift
                finer[row][k] = (prediction + correction) & 0x7FF
        lattice = finer
    return lattice


# Row beat

def pack_beat(hit_tag, subtri, depth, row, values):
    beat = hit_tag | subtri << 16 | depth << 36 | row << 39 | (row + 1) << 45
    assert len(values) == row + 1
    for i, value in enumerate(values):
        beat |= value << (64 + 11 * i)
    return beat


def unpack_beat(beat):
    row = bits(beat, 39, 6)
    count = bits(beat, 45, 6)
    return {
        "hit_tag": bits(beat, 0, 16),
        "subtri": bits(beat, 16, 20),
        "depth": bits(beat, 36, 3),
        "row": row,
        "count": count,
        "values": [bits(beat, 64 + 11 * i, 11) for i in range(count)],
    }


# Register map and block addresses

REG_ID = 0x0
REG_LOD_BIAS = 0x1
REG_BLOCK_BASE = 0x2
REG_INVALIDATE = 0x3

LINE_ADDRESS_MASK = (1 << 34) - 1


def block_line(block_base, subtri):
    return ((block_base << 2) + 2 * subtri) & LINE_ADDRESS_MASK


class HitResult(NamedTuple):
    beat: int
    natural_depth: int
    depth: int
    row: int
    agreed: tuple
    line: int


class KalimbaModel:
    """Sequential model: hits in acceptance order, register writes applied between them.

    read_line maps a 34-bit line address to its 512-bit content. Every hit is decoded from its own BLOCK_BASE.
    """

    def __init__(self, read_line, lanes=16):
        self.read_line = read_line
        self.lanes = lanes
        self.edge_table = EdgeTable()
        self.lod_bias = 0
        self.block_base = 0
        self.lattices = {}

    def write_register(self, address, data):
        address &= 0xF
        data &= 0xFFFFFFFF
        if address == REG_LOD_BIAS:
            self.lod_bias = data & 0xF
        elif address == REG_BLOCK_BASE:
            self.block_base = data
        elif address == REG_INVALIDATE:
            self.edge_table.clear()

    def read_register(self, address):
        address &= 0xF
        if address == REG_ID:
            return 0x4B4C0000 | (self.lanes & 0xFF)
        if address == REG_LOD_BIAS:
            return self.lod_bias
        if address == REG_BLOCK_BASE:
            return self.block_base
        return 0

    def block_bits(self, line):
        return self.read_line(line) | self.read_line(line + 1) << 512

    def lattice(self, line, depth, agreed):
        key = (line, depth, agreed)
        if key not in self.lattices:
            block = parse_block(self.block_bits(line))
            self.lattices[key] = decode_lattice(block, depth, agreed)
        return self.lattices[key]

    def hit(self, hit):
        natural = natural_depth(hit)
        depth = select_depth(natural, signed_bias(self.lod_bias))
        row = select_row(hit.u, hit.v, depth)
        agreed = self.edge_table.agree(hit.subtri, hit.neighbors, depth)
        line = block_line(self.block_base, hit.subtri)

        values = self.lattice(line, depth, agreed)[row]
        beat = pack_beat(hit.hit_tag, hit.subtri, depth, row, values)
        return HitResult(beat, natural, depth, row, agreed, line)


# Command stream

KIND_HIT = 0x00
KIND_WRITE = 0x01
KIND_QUIESCE = 0x02


def encode_command(command):
    kind = command[0]
    if kind == KIND_HIT:
        payload = pack_hit(command[1])
    elif kind == KIND_WRITE:
        payload = (command[1] & 0xF) | (command[2] & 0xFFFFFFFF) << 32
    else:
        payload = 0
    return kind << 264 | payload


def decode_command(value):
    kind = value >> 264
    payload = value & ((1 << 256) - 1)
    if kind == KIND_HIT:
        return (KIND_HIT, unpack_hit(payload))
    if kind == KIND_WRITE:
        return (KIND_WRITE, payload & 0xF, (payload >> 32) & 0xFFFFFFFF)
    return (KIND_QUIESCE,)


def run_commands(model, commands):
    """Expected results of the hits of a stream, in stream order."""
    results = []
    for command in commands:
        if command[0] == KIND_HIT:
            results.append(model.hit(command[1]))
        elif command[0] == KIND_WRITE:
            model.write_register(command[1], command[2])
    return results
