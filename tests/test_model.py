#!/usr/bin/env python3
"""Self-checks of the Kalimba-LOD reference model and of the committed cases."""

import argparse
import random
import sys
import tempfile
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import kalimba_model as km  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"


# FP32 against numpy

def random_normals(rng, count, low_exponent, high_exponent):
    exponents = rng.integers(low_exponent + 127, high_exponent + 128, count, dtype=np.uint32)
    fractions = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    signs = rng.integers(0, 2, count, dtype=np.uint32)
    return signs << 31 | exponents << 23 | fractions


def as_float32(words):
    return np.asarray(words, dtype=np.uint32).view(np.float32)


def as_words(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def flushed(words):
    """numpy results with subnormals taken to zero of the same sign."""
    words = np.asarray(words, dtype=np.uint32)
    subnormal = (words & 0x7F800000) == 0
    return np.where(subnormal, words & 0x80000000, words)


def exact_value(word):
    sign, exponent, fraction = km.fp32_split(word)
    value = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def is_tie(value):
    """The exact value lies halfway between two FP32 neighbors."""
    magnitude = abs(value)
    if magnitude == 0:
        return False
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 24)
    return scaled.denominator == 1 and scaled.numerator & 1 == 1


def tie_operands(rng, count):
    """Products with a short multiplier and sums with a half-ulp addend."""
    left = random_normals(rng, count, -40, 40)
    short = np.array([0x3FC00000, 0x3FA00000, 0x3FE00000, 0x40400000], dtype=np.uint32)
    right = short[rng.integers(0, len(short), count)] ^ (rng.integers(0, 2, count, dtype=np.uint32) << 31)
    addend_exponent = ((left >> 23) & 0xFF) - 24
    addend = (left & 0x80000000) ^ (rng.integers(0, 2, count, dtype=np.uint32) << 31) | addend_exponent << 23
    addend |= rng.integers(0, 8, count, dtype=np.uint32) << 20
    return left, right, addend


def compare(name, operation, numpy_operation, left, right, skip_boundary=False):
    with np.errstate(all="ignore"):
        expected = flushed(as_words(numpy_operation(as_float32(left), as_float32(right))))
    failures = []
    ties = 0
    for a, b, want in zip(left.tolist(), right.tolist(), expected.tolist()):
        got = operation(a, b)
        if skip_boundary and want & 0x7FFFFFFF == 0x00800000:
            continue
        if got != want:
            failures.append(f"{name}({a:08x}, {b:08x}) = {got:08x}, numpy {want:08x}")
        if operation is km.fmul:
            ties += is_tie(exact_value(a) * exact_value(b))
        else:
            ties += is_tie(exact_value(a) + exact_value(b))
    assert not failures, "\n".join(failures[:10]) + f"\n{len(failures)} mismatches"
    return ties


def test_fp32_against_numpy():
    rng = np.random.default_rng(1)
    count = 40000

    # Normal range
    left = random_normals(rng, count, -60, 60)
    right = random_normals(rng, count, -60, 60)
    compare("fmul", km.fmul, np.multiply, left, right)
    near = random_normals(rng, count, -20, 20)
    shifted = (near & 0x807FFFFF) | (((near >> 23) & 0xFF) + rng.integers(-30, 31, count).astype(np.uint32)) << 23
    compare("fadd", km.fadd, np.add, near, shifted.astype(np.uint32))

    # Cancellation
    close = near ^ 0x80000000
    close = (close & ~np.uint32(0xFF)) | rng.integers(0, 256, count, dtype=np.uint32)
    compare("fadd", km.fadd, np.add, near, close)

    # Ties
    left, right, addend = tie_operands(rng, count)
    mul_ties = compare("fmul", km.fmul, np.multiply, left, right)
    add_ties = compare("fadd", km.fadd, np.add, left, addend)
    assert mul_ties > count // 10 and add_ties > count // 10, (mul_ties, add_ties)

    # Flushing and overflow. A product that rounds up to the smallest normal is checked separately.
    left = random_normals(rng, count, -80, 80)
    right = random_normals(rng, count, -80, 80)
    compare("fmul", km.fmul, np.multiply, left, right, skip_boundary=True)
    tiny = random_normals(rng, count, -126, -100)
    compare("fadd", km.fadd, np.add, tiny, tiny ^ np.uint32(0x80000000) ^ rng.integers(0, 2, count, dtype=np.uint32))


def reference_round(value):
    """Round a rational to FP32 with an unbounded exponent, then flush or overflow."""
    if value == 0:
        return 0
    sign = int(value < 0)
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * (1 << 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent > 127:
        return sign << 31 | 0x7F800000
    if exponent < -126:
        return sign << 31
    return sign << 31 | (exponent + 127) << 23 | (kept - (1 << 23))


def test_planted_fault_is_caught():
    exact = km.round_to_fp32
    plant_fault()
    try:
        left, right, _ = tie_operands(np.random.default_rng(9), 2000)
        compare("fmul", km.fmul, np.multiply, left, right)
    except AssertionError:
        return
    finally:
        km.round_to_fp32 = exact
    raise AssertionError("ties rounded away from zero went unnoticed")


def test_fp32_underflow_boundary():
    # Products on both sides of 2^-126. Those just below it survive only if they round to 2^-126 at 24 bits.
    rng = random.Random(2)
    checked = rounded_up = flushed_zero = 0
    for _ in range(20000):
        exponent_a = rng.randint(1, 126)
        fraction_a = rng.getrandbits(23)
        a = rng.getrandbits(1) << 31 | exponent_a << 23 | fraction_a
        if rng.random() < 0.5:
            b_mantissa = (1 << 47) // (fraction_a | 0x800000) + rng.randint(-2, 2)
            b_mantissa = min(max(b_mantissa, 0x800000), 0xFFFFFF)
        else:
            b_mantissa = rng.getrandbits(23) | 0x800000
        b = rng.getrandbits(1) << 31 | (127 - exponent_a) << 23 | (b_mantissa & 0x7FFFFF)
        exact = exact_value(a) * exact_value(b)
        want = reference_round(exact)
        assert km.fmul(a, b) == want, f"fmul({a:08x}, {b:08x}) = {km.fmul(a, b):08x}, expected {want:08x}"
        checked += 1
        rounded_up += abs(exact) < Fraction(2) ** -126 and want & 0x7FFFFFFF == 0x00800000
        flushed_zero += want & 0x7FFFFFFF == 0

    # 2^-126 - 2^-150 flushes, although IEEE rounding into the subnormal range would give 2^-126
    assert km.fmul(0x3F7FFFFF, 0x00800000) == 0
    assert km.fmul(0xBF7FFFFF, 0x00800000) == 0x80000000
    assert km.fmul(0x3F7FFFFF, 0x00800001) == 0x00800000
    assert checked == 20000 and rounded_up > 100 and flushed_zero > 1000, (checked, rounded_up, flushed_zero)


def test_fp32_special_cases():
    cases = [
        (km.fmul, 0x7F800000, 0x00000000, km.FP32_QNAN),
        (km.fmul, 0xFF800000, 0x80000001, km.FP32_QNAN),
        (km.fmul, 0x7F800000, 0xBF800000, 0xFF800000),
        (km.fmul, 0x7F800001, 0x3F800000, km.FP32_QNAN),
        (km.fmul, 0xFFFFFFFF, 0x00000000, km.FP32_QNAN),
        (km.fmul, 0x00400000, 0x7F7FFFFF, 0x00000000),
        (km.fmul, 0x80400000, 0x3F800000, 0x80000000),
        (km.fmul, 0x7F7FFFFF, 0x40000000, 0x7F800000),
        (km.fmul, 0x7F7FFFFF, 0xC0000000, 0xFF800000),
        (km.fmul, 0x80000000, 0x3F800000, 0x80000000),
        (km.fadd, 0x7F800000, 0xFF800000, km.FP32_QNAN),
        (km.fadd, 0x7F800000, 0x7F800000, 0x7F800000),
        (km.fadd, 0xFF800000, 0x7F7FFFFF, 0xFF800000),
        (km.fadd, 0x7FC00001, 0x7F800000, km.FP32_QNAN),
        (km.fadd, 0x80000000, 0x80000000, 0x80000000),
        (km.fadd, 0x80000000, 0x00000000, 0x00000000),
        (km.fadd, 0x80000001, 0x80000000, 0x80000000),
        (km.fadd, 0x00000001, 0x80000001, 0x00000000),
        (km.fadd, 0x007FFFFF, 0x3F800000, 0x3F800000),
        (km.fadd, 0x3F800000, 0xBF800000, 0x00000000),
        (km.fadd, 0x00800001, 0x80800000, 0x00000000),
        (km.fadd, 0x80800001, 0x00800000, 0x80000000),
        (km.fadd, 0x7F7FFFFF, 0x73800000, 0x7F800000),
        (km.fadd, 0x7F7FFFFF, 0x73000000, 0x7F800000),
        (km.fadd, 0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),
        (km.fadd, 0x3F800000, 0x33800000, 0x3F800000),
        (km.fadd, 0x3F800001, 0x33800000, 0x3F800002),
    ]
    for operation, a, b, want in cases:
        got = operation(a, b)
        assert got == want, f"{operation.__name__}({a:08x}, {b:08x}) = {got:08x}, expected {want:08x}"
        assert operation(b, a) == want


# Depth and row

def hit_with(distance, cone_width, cone_spread, edge_length, v=0):
    return km.Hit(distance, cone_width, cone_spread, edge_length, 0, v, 0, 0, 0, 0, 0)


def test_depth_against_float32():
    rng = np.random.default_rng(3)
    count = 5000
    distance = random_normals(rng, count, -8, 8) & 0x7FFFFFFF
    cone_width = random_normals(rng, count, -10, 4)
    cone_spread = random_normals(rng, count, -10, 4)
    edge_length = random_normals(rng, count, -6, 6)
    width = (as_float32(cone_spread) * as_float32(distance) + as_float32(cone_width)).astype(np.float32)
    seen = set()
    for i in range(count):
        expected = 5
        for depth in range(6):
            if float(as_float32(edge_length[i])) * 2.0 ** -depth <= float(width[i]):
                expected = depth
                break
        hit = hit_with(int(distance[i]), int(cone_width[i]), int(cone_spread[i]), int(edge_length[i]))
        assert km.natural_depth(hit) == expected, (hex(hit.distance), hex(hit.cone_width), hex(hit.cone_spread),
                                                   hex(hit.edge_length))
        seen.add(expected)
    assert seen == set(range(6)), seen


def test_depth_special_cases():
    one, two, half = 0x3F800000, 0x40000000, 0x3F000000
    quarter = 0x3E800000
    cases = [
        ((0, 0, 0, one), 5),
        ((0, one, 0, one), 0),
        ((0, half, 0, one), 1),
        ((0, 0x3CFFFFFF, 0, one), 5),
        ((0, 0x3D000000, 0, one), 5),
        ((0, 0x3D800000, 0, one), 4),
        ((one, quarter, quarter, one), 1),
        ((0, 0, 0, 0x80000000), 0),
        ((0, 0x80000000, 0, 0), 0),
        ((0, 0, 0, 0x00000001), 0),
        ((0, 0, 0, 0x01000000), 2),
        ((0, 0, 0, 0x02000000), 4),
        ((0, 0, 0, 0x02800000), 5),
        ((0, 0, 0, 0x03000000), 5),
        ((0, km.FP32_QNAN, 0, one), 5),
        ((0x7F800000, 0, 0, one), 5),
        ((0x7F800000, 0, one, one), 0),
        ((0x7F800000, 0xFF800000, one, one), 5),
        ((0, 0x7F800000, 0, 0x7F800000), 0),
        ((0, 0x7F7FFFFF, 0, 0x7F800000), 5),
        ((0, 0, 0, 0xBF800000), 0),
        ((0, 0xBF800000, 0, 0xC0000000), 0),
        ((0, 0xBF800000, 0, two), 5),
        ((0, 0, 0, 0x7FC00000), 5),
    ]
    for (distance, cone_width, cone_spread, edge_length), want in cases:
        got = km.natural_depth(hit_with(distance, cone_width, cone_spread, edge_length))
        assert got == want, (hex(distance), hex(cone_width), hex(cone_spread), hex(edge_length), got, want)

    for natural in range(6):
        for bias in range(-8, 8):
            assert km.select_depth(natural, km.signed_bias(bias & 0xF | 0x7FF0)) == min(max(natural + bias, 0), 5)


def test_row_choice():
    # On the edge u = 0 every microtriangle is upright, so the row is the strip's
    for depth in range(6):
        side = 1 << depth
        assert km.select_row(0, 0, depth) == side
        assert km.select_row(0, 0xFFFF, depth) == 1
        rows = [km.select_row(0, v, depth) for v in range(1 << 16)]
        assert all(rows[i] >= rows[i + 1] for i in range(len(rows) - 1))
        for row in range(1, side + 1):
            assert rows.count(row) == 1 << (16 - depth)


def test_row_worked_example():
    # Depth 1: P in the upright corner microtriangle based on row 2, Q in the inverted centre one based on row 1
    p_u, p_v = round(0.1 * 65536), round(0.33 * 65536)
    q_u = q_v = round(0.33 * 65536)
    assert km.select_row(p_u, p_v, 1) == 2
    assert km.select_row(q_u, q_v, 1) == 1


def microtriangles(depth):
    """Every microtriangle of a depth: corners in units of 2^-16 as (u, v), and the row of its base."""
    side = 1 << depth
    cell = 1 << (16 - depth)
    found = []
    for strip in range(1, side + 1):
        low_v = (side - strip) * cell
        for column in range(strip):
            left = column * cell
            found.append((((left, low_v), (left + cell, low_v), (left, low_v + cell)), strip))
            if column < strip - 1:
                found.append((((left + cell, low_v), (left + cell, low_v + cell), (left, low_v + cell)), strip - 1))
    return found


def contains(corners, u, v):
    (u0, v0), (u1, v1), (u2, v2) = corners
    signs = []
    for (ua, va), (ub, vb) in ((corners[0], corners[1]), (corners[1], corners[2]), (corners[2], corners[0])):
        signs.append((ub - ua) * (v - va) - (vb - va) * (u - ua))
    return all(sign >= 0 for sign in signs) or all(sign <= 0 for sign in signs)


def test_row_against_geometry():
    # Closed microtriangles, so a point on a shared side may take the base row of either
    rng = random.Random(5)
    for depth in range(6):
        triangles = microtriangles(depth)
        assert len(triangles) == 1 << (2 * depth)
        points = [(0, 0), (0, 0xFFFF), (0xFFFF, 0), (0x8000, 0x8000)]
        while len(points) < 1500:
            u, v = rng.getrandbits(16), rng.getrandbits(16)
            if u + v <= 0x10000:
                points.append((u, v))
        for u, v in points:
            rows = {row for corners, row in triangles if contains(corners, u, v)}
            assert rows, (depth, u, v)
            assert km.select_row(u, v, depth) in rows, (depth, u, v, rows)


# Lattice

def random_block(rng):
    anchors = [rng.getrandbits(11) for _ in range(3)]
    shifts = {level: rng.randint(0, 7) for level in range(1, 6)}
    biases = {level: rng.randint(-128, 127) for level in range(1, 6)}
    residuals = {level: [rng.getrandbits(width) for _ in range(count)]
                 for level, (_, width, count) in km.RESIDUAL_FIELDS.items()}
    return km.parse_block(km.build_block(anchors, shifts, biases, residuals, filler=rng.getrandbits(1024)))


def independent_lattice(block, depth, agreed):
    """Decode written from the lattice rules, vertex by vertex with a cache."""
    memo = {}

    def residual_index(row, k):
        before = sum(r + 1 if r & 1 else r // 2 for r in range(row))
        return before + (k if row & 1 else (k - 1) // 2)

    def value(level, row, k):
        if level == 0:
            return {(0, 0): block.anchors[0], (1, 0): block.anchors[1], (1, 1): block.anchors[2]}[(row, k)]
        if row % 2 == 0 and k % 2 == 0:
            return value(level - 1, row // 2, k // 2)
        key = (level, row, k)
        if key in memo:
            return memo[key]
        if row % 2 == 1 and k % 2 == 0:
            first, second = (row - 1, k), (row + 1, k)
        elif row % 2 == 0:
            first, second = (row, k - 1), (row, k + 1)
        else:
            first, second = (row - 1, k - 1), (row + 1, k + 1)
        prediction = (value(level, *first) + value(level, *second) + 1) // 2
        on_edge = [k == 0, row == 1 << level, k == row]
        if any(on_edge[e] and agreed[e] < level for e in range(3)):
            result = prediction
        else:
            residual = block.residuals[level][residual_index(row, k)]
            result = (prediction + (residual + block.biases[level]) * 2 ** block.shifts[level]) % 2048
        memo[key] = result
        return result

    side = 1 << depth
    return [[value(depth, row, k) for k in range(row + 1)] for row in range(side + 1)]


def random_agreed(rng, depth):
    return tuple(rng.choice((depth, rng.randint(0, depth))) for _ in range(3))


def edge_sequence(lattice, edge):
    side = len(lattice) - 1
    if edge == 0:
        return [lattice[row][0] for row in range(side + 1)]
    if edge == 1:
        return lattice[side][:]
    return [lattice[row][row] for row in range(side + 1)]


def test_lattice_invariants():
    rng = random.Random(4)
    decimated_checked = 0
    for _ in range(60):
        block = random_block(rng)
        for depth in range(6):
            agreed = random_agreed(rng, depth)
            lattice = km.decode_lattice(block, depth, agreed)
            side = 1 << depth

            # Counts
            assert len(lattice) == side + 1
            assert all(len(values) == row + 1 for row, values in enumerate(lattice))
            assert sum(map(len, lattice)) == km.vertex_count(depth) == [3, 6, 15, 45, 153, 561][depth]
            assert all(0 <= value < 2048 for values in lattice for value in values)

            # Anchors at the corners
            assert lattice[0][0] == block.anchors[0]
            assert lattice[side][0] == block.anchors[1]
            assert lattice[side][side] == block.anchors[2]

            # Each level holds the one below at even positions
            if depth > 0:
                coarse = km.decode_lattice(block, depth - 1, tuple(min(a, depth - 1) for a in agreed))
                for row, values in enumerate(coarse):
                    for k, value in enumerate(values):
                        assert lattice[2 * row][2 * k] == value

            # Decimated edges hold the prediction alone
            for edge in range(3):
                if agreed[edge] >= depth:
                    continue
                sequence = edge_sequence(lattice, edge)
                step = 1 << (depth - agreed[edge])
                while step >= 2:
                    for start in range(0, side, step):
                        middle = (sequence[start] + sequence[start + step] + 1) >> 1
                        assert sequence[start + step // 2] == middle
                    step //= 2
                decimated_checked += 1

            assert lattice == independent_lattice(block, depth, agreed)
    assert decimated_checked > 100


def test_lattice_worked_example():
    residuals = {level: [0] * count for level, (_, _, count) in km.RESIDUAL_FIELDS.items()}
    residuals[1] = [5, 0, 255]
    shifts = {level: 0 for level in range(1, 6)}
    biases = {level: 0 for level in range(1, 6)}
    shifts[1] = 1
    biases[1] = -2
    block = km.parse_block(km.build_block([100, 200, 301], shifts, biases, residuals))
    assert km.decode_lattice(block, 1, (1, 1, 1)) == [[100], [156, 197], [200, 757, 301]]
    assert km.decode_lattice(block, 1, (0, 1, 0)) == [[100], [150, 201], [200, 757, 301]]
    assert km.decode_lattice(block, 1, (1, 0, 1)) == [[100], [156, 197], [200, 251, 301]]

    # Modulo 2^11 on both sides of the range
    block = km.parse_block(km.build_block([2047, 2047, 2047], shifts, {**biases, 1: 127}, residuals))
    assert km.decode_lattice(block, 1, (1, 1, 1))[1] == [(2047 + (132 << 1)) % 2048, (2047 + (127 << 1)) % 2048]
    block = km.parse_block(km.build_block([0, 0, 0], {**shifts, 1: 7}, {**biases, 1: -128}, residuals))
    assert km.decode_lattice(block, 1, (1, 1, 1))[1] == [(-123 * 128) % 2048, (-128 * 128) % 2048]


def test_block_fields():
    rng = random.Random(5)
    for _ in range(50):
        anchors = [rng.getrandbits(11) for _ in range(3)]
        shifts = {level: rng.randint(0, 7) for level in range(1, 6)}
        biases = {level: rng.randint(-128, 127) for level in range(1, 6)}
        residuals = {level: [rng.getrandbits(width) for _ in range(count)]
                     for level, (_, width, count) in km.RESIDUAL_FIELDS.items()}
        plain = km.build_block(anchors, shifts, biases, residuals)
        filled = km.build_block(anchors, shifts, biases, residuals, filler=(1 << 1024) - 1)
        assert km.parse_block(plain) == km.parse_block(filled) == km.Block(tuple(anchors), shifts, biases, residuals)
        assert filled >> 950 == (1 << 74) - 1
    assert [len(km.new_vertices(level)) for level in range(1, 6)] == [3, 9, 30, 108, 408]
    for level, (first, width, count) in km.RESIDUAL_FIELDS.items():
        assert count == len(km.new_vertices(level))
    assert km.RESIDUAL_FIELDS[5][0] + km.RESIDUAL_FIELDS[5][2] == 950


# Edge table

def test_edge_table():
    table = km.EdgeTable()
    none = km.NO_NEIGHBOR
    assert table.agree(10, (10, none, 11), 3) == (3, 3, 3)
    assert table.agree(11, (10, 10, 11), 5) == (3, 3, 5)
    assert table.agree(10, (10, 11, none), 4) == (3, 4, 4)
    assert table.contents() == {10: 4, 11: 5}

    # An index of 0xFFFFF never matches, even once entered
    assert table.agree(none, (none, none, none), 1) == (1, 1, 1)
    assert table.agree(12, (none, none, none), 5) == (5, 5, 5)

    # Replacement in the order of entry, not of use
    table.clear()
    for subtri in range(32):
        table.agree(subtri, (none, none, none), 2)
    table.agree(0, (none, none, none), 1)
    assert table.agree(100, (0, 1, 31), 5) == (1, 2, 2)
    assert table.lookup(0) is None
    assert table.agree(101, (1, 0, 100), 4) == (2, 4, 4)
    assert table.lookup(1) is None

    # The neighbor in the entry that this hit replaces is read first
    assert table.agree(102, (2, 2, 2), 5) == (2, 2, 2)
    assert table.lookup(2) is None
    table.clear()
    assert table.agree(103, (100, 101, 102), 3) == (3, 3, 3)


# Beats, hits and commands

def test_packing():
    rng = random.Random(6)
    for _ in range(200):
        fields = {name: rng.getrandbits(width) for name, _, width in km.HIT_FIELDS}
        hit = km.Hit(**fields)
        record = km.pack_hit(hit)
        assert record < 1 << 256 and km.unpack_hit(record) == hit
        assert km.decode_command(km.encode_command((km.KIND_HIT, hit))) == (km.KIND_HIT, hit)

        depth = rng.randint(0, 5)
        row = rng.randint(1, 1 << depth)
        values = [rng.getrandbits(11) for _ in range(row + 1)]
        beat = km.pack_beat(fields["hit_tag"], fields["subtri"], depth, row, values)
        assert beat < 1 << 427
        assert (beat >> 51) & 0x1FFF == 0
        assert beat >> (64 + 11 * (row + 1)) == 0
        assert km.unpack_beat(beat) == {"hit_tag": fields["hit_tag"], "subtri": fields["subtri"], "depth": depth,
                                        "row": row, "count": row + 1, "values": values}

    write = km.encode_command((km.KIND_WRITE, 0x2, 0xDEADBEEF))
    assert write == 1 << 264 | 0xDEADBEEF << 32 | 0x2
    assert km.encode_command((km.KIND_QUIESCE,)) == 2 << 264


def test_registers():
    model = km.KalimbaModel(lambda line: 0, lanes=12)
    assert model.read_register(0) == 0x4B4C000C
    model.write_register(1, 0xFFFFFFF9)
    assert model.read_register(1) == 9 and km.signed_bias(model.lod_bias) == -7
    model.write_register(2, 0x89ABCDEF)
    assert model.read_register(2) == 0x89ABCDEF
    model.write_register(0, 0)
    model.write_register(9, 1)
    assert model.read_register(0) == 0x4B4C000C and model.read_register(3) == 0 and model.read_register(9) == 0
    assert km.block_line(0xFFFFFFFF, 0) == 0x3FFFFFFFC
    assert km.block_line(0x00000001, 3) == 10


# Committed cases

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py"), path
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.generate(Path(folder))
        # Other generators write into the same folder, each file naming its generator on the first line
        fresh = sorted(path.name for path in Path(folder).iterdir())
        committed = sorted(path.name for path in CASES.iterdir()
                           if path.read_text().split("\n", 1)[0] == gen_cases.HEADER)
        assert fresh == committed, (fresh, committed)
        for name in fresh:
            assert (Path(folder) / name).read_bytes() == (CASES / name).read_bytes(), f"{name} is out of date"


def test_cases_replay():
    addresses = read_hex(CASES / "l1_addr.hex")
    data = read_hex(CASES / "l1_data.hex")
    assert read_hex(CASES / "l1_count.hex") == [len(addresses)] and len(data) == len(addresses)
    assert all(line < 1 << 34 for line in addresses) and all(word < 1 << 512 for word in data)
    lines = dict(zip(addresses, data))
    for line in addresses:
        assert line ^ 1 in lines

    total = 0
    for name in gen_cases.SCENARIOS:
        commands = [km.decode_command(value) for value in read_hex(CASES / f"{name}_cmd.hex")]
        beats = read_hex(CASES / f"{name}_exp.hex")
        hits = [command[1] for command in commands if command[0] == km.KIND_HIT]
        assert read_hex(CASES / f"{name}_len.hex") == [len(commands), len(hits)]
        total += len(commands)

        model = km.KalimbaModel(lines.__getitem__)
        results = km.run_commands(model, commands)
        assert [result.beat for result in results] == beats, name

        # Writes sit between quiesces
        for index, command in enumerate(commands):
            if command[0] == km.KIND_WRITE:
                before = next(c for c in reversed(commands[:index]) if c[0] != km.KIND_WRITE)
                after = next(c for c in commands[index + 1:] if c[0] != km.KIND_WRITE)
                assert before[0] == after[0] == km.KIND_QUIESCE, (name, index)

        tags = [hit.hit_tag for hit in hits]
        for start in range(0, max(1, len(tags) - 4096 + 1), 512):
            window = tags[start:start + 4096]
            assert len(set(window)) == len(window), name
        check_scenario(name, commands, results)
    assert total < 6000, total


def check_scenario(name, commands, results):
    hits = [command[1] for command in commands if command[0] == km.KIND_HIT]
    keys = [(hit.subtri, result.depth, result.agreed) for hit, result in zip(hits, results)]
    if name == "cached":
        boundary = max(i for i, command in enumerate(commands) if command[0] == km.KIND_QUIESCE)
        warm = sum(1 for command in commands[:boundary] if command[0] == km.KIND_HIT)
        assert len(set(keys[:warm])) <= 24 and len(keys) - warm >= 2400
        assert set(keys[warm:]) <= set(keys[:warm])
        assert not any(command[0] == km.KIND_WRITE for command in commands[boundary:])
    elif name == "miss":
        assert len(hits) >= 120 and len(set(keys)) == len(keys)
        assert all(result.depth == 5 for result in results)
        assert all(hit.neighbors == (km.NO_NEIGHBOR,) * 3 for hit in hits)
    elif name == "random":
        assert 1400 <= len(hits) <= 1600
        assert len({hit.subtri for hit in hits}) <= 64
        fields = [value for hit in hits for value in (hit.distance, hit.cone_width, hit.cone_spread, hit.edge_length)]
        assert any(km.fp32_is_nan(value) for value in fields)
        assert any(value & 0x7FFFFFFF == 0x7F800000 for value in fields)
        assert any((value >> 23) & 0xFF == 0 and value & 0x7FFFFF for value in fields)
        assert any(value & 0x7FFFFFFF == 0 for value in fields)
        assert {0, 0xFFFF} <= {hit.v for hit in hits}
        written = {command[1] for command in commands if command[0] == km.KIND_WRITE}
        assert {km.REG_LOD_BIAS, km.REG_BLOCK_BASE, km.REG_INVALIDATE} <= written
        bases = {((result.line - 2 * hit.subtri) & km.LINE_ADDRESS_MASK) >> 2 for hit, result in zip(hits, results)}
        assert len(bases) >= 3, bases
        assert any(result.agreed != (result.depth,) * 3 for result in results)
    elif name == "depths":
        for decimated in (False, True):
            covered = {(result.depth, result.row) for result in results
                       if (min(result.agreed) < result.depth) == decimated}
            wanted = {(d, r) for d in range(6) for r in range(1, (1 << d) + 1) if d > 0 or not decimated}
            assert wanted <= covered, (decimated, wanted - covered)
        biases = {km.signed_bias(command[2]) for command in commands
                  if command[0] == km.KIND_WRITE and command[1] == km.REG_LOD_BIAS}
        assert biases == set(range(-8, 8))


# Runner

TESTS = [value for key, value in sorted(globals().items()) if key.startswith("test_") and callable(value)]


def plant_fault():
    """Round ties away from zero in every FP32 result, to show that the checks catch it."""
    exact = km.round_to_fp32

    def faulty(sign, magnitude, exponent):
        width = magnitude.bit_length()
        if width > 24 and magnitude & ((1 << (width - 24)) - 1) == 1 << (width - 25):
            magnitude += 1 << (width - 25)
        return exact(sign, magnitude, exponent)

    km.round_to_fp32 = faulty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant-fault", action="store_true", help="round FP32 ties away from zero")
    parser.add_argument("names", nargs="*", help="run only these tests")
    args = parser.parse_args()
    if args.plant_fault:
        plant_fault()

    failed = 0
    for test in TESTS:
        if args.names and test.__name__ not in args.names:
            continue
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=3)
    print(f"{failed} failed" if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
