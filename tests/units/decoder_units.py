#!/usr/bin/env python3
"""Random blocks through the decoder, every cache word checked against the model's lattice.

Writes the cases to tests/cases/decoder_*.hex, builds tests/units/kl_decoder_tb.sv with Verilator from a random
start state and runs it, at each LANES given: mixed depths with random freezes, staging delays and cache stalls;
the same with resets in mid-traffic; directed blocks for the level arithmetic (the specification's example and
negative biases at the largest shift); and a steady run of depth-5 lattices that prints the decoder's throughput.
"""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import kalimba_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
SOURCES = ["rtl/kl_pkg.sv", "rtl/kl_dec_plan_pkg.sv", "rtl/kl_dec_vertex.sv", "rtl/kl_lane.sv", "rtl/kl_dec_pre.sv",
           "rtl/kl_dec_context.sv", "rtl/kl_dec_gather.sv", "rtl/kl_dec_pack.sv", "rtl/kl_decoder.sv",
           "tests/units/kl_decoder_tb.sv"]


def random_edges(rng, depth):
    edges = []
    for _ in range(3):
        edges.append(depth if rng.random() < 0.6 else rng.randint(0, depth))
    return edges


def write_cases(name, lattices):
    """Each case line: edges (12 bits), depth (4 bits), block (1,024 bits); expected line: 561 values of 11 bits."""
    with open(os.path.join(CASES, f"decoder_{name}_blocks.hex"), "w") as blocks, \
            open(os.path.join(CASES, f"decoder_{name}_values.hex"), "w") as values:
        for block_bits, depth, edges in lattices:
            packed_edges = edges[0] | edges[1] << 3 | edges[2] << 6
            blocks.write(f"{packed_edges:03x}{depth:01x}{block_bits:0256x}\n")
            rows = model.decode_lattice(model.parse_block(block_bits), depth, tuple(edges))
            flat = [value for row in rows for value in row]
            word = 0
            for i, value in enumerate(flat):
                word |= value << (11 * i)
            values.write(f"{word:01543x}\n")
    with open(os.path.join(CASES, f"decoder_{name}_count.hex"), "w") as count:
        count.write(f"{len(lattices):x}\n")


def directed():
    """Blocks that pin the level arithmetic to the figures of the specification (Function, Lattice).

    The first is the specification's example: prediction 100, residual 3, shift 2 and bias 1 give 116. The others
    use the largest shift (7) with negative biases, at every level, so that the sign extension of the bias reaches
    both the pre-decoder (levels 1 to 3 and the first level-4 vertices) and the lanes (levels 4 and 5).
    Every vertex checked by hand here is also checked in the cache words by the testbench, through the model.
    """
    cases = []
    full = [5, 5, 5]

    def block(anchors, shifts, biases, residual):
        residuals = {}
        for level, (_, width, count) in model.RESIDUAL_FIELDS.items():
            residuals[level] = [residual(level, j) % (1 << width) for j in range(count)]
        return model.build_block(anchors, shifts, biases, residuals)

    def flat(rows):
        return [value for row in rows for value in row]

    # Vertex (1, 0) of level 1 has parents A0 and A1: (99 + 100 + 1) >> 1 = 100, and (3 + 1) << 2 = 16
    example = block((99, 100, 7), {1: 2, 2: 0, 3: 0, 4: 0, 5: 0}, {1: 1, 2: 0, 3: 0, 4: 0, 5: 0},
                    lambda level, j: 3 if level == 1 and j == 0 else 0)
    values = flat(model.decode_lattice(model.parse_block(example), 1, (1, 1, 1)))
    assert values[1] == 116, values
    cases.append((example, 1, [1, 1, 1]))

    # Levels 1 to 3 flat at 1000 (residual 0, bias 0), then level 4 at shift 7 with bias -3 and level 5 at shift 7
    # with bias -2. A level-4 vertex is 1000 + ((r - 3) << 7) modulo 2^11: residual 1 gives 744, residual 0 gives 616.
    shifts = {1: 7, 2: 7, 3: 7, 4: 7, 5: 7}
    biases = {1: 0, 2: 0, 3: 0, 4: -3, 5: -2}
    lanes_block = block((1000, 1000, 1000), shifts, biases,
                        lambda level, j: 0 if level < 4 else (j * 7 + level) % 4)
    rows = model.decode_lattice(model.parse_block(lanes_block), 5, tuple(full))
    level4 = [(row, k) for row in range(17) for k in range(row + 1) if row & 1 or k & 1]
    for j, (row, k) in enumerate(level4):
        residual = (j * 7 + 4) % 4
        assert rows[2 * row][2 * k] == (1000 + ((residual - 3) << 7)) % 2048, (j, row, k)
    # Vertex (1, 0) of level 5: parents are level-4 (0, 0) = 1000 and (1, 0) = 1000 + ((0 - 3) << 7) = 616,
    # prediction 808, and level-5 residual 1 with bias -2 adds -128: 680
    assert rows[1][0] == 680, rows[1][0]
    cases.append((lanes_block, 5, full))

    # Negative biases at the largest shift at every level, residuals random, edges full and decimated
    rng = random.Random(5)
    for depth in (3, 4, 5, 5, 5):
        for bias in (-1, -128, -77):
            biases = {level: bias if level % 2 else -(level + 1) for level in range(1, 6)}
            anchors = tuple(rng.randrange(2048) for _ in range(3))
            bits = block(anchors, {level: 7 for level in range(1, 6)}, biases,
                         lambda level, j: rng.getrandbits(8))
            cases.append((bits, depth, full if bias != -77 else random_edges(rng, depth)))
    return cases


def generate(seed):
    rng = random.Random(seed)
    mixed = []
    for _ in range(400):
        depth = rng.choice([0, 1, 2, 3, 4, 5, 5, 5, 5])
        mixed.append((rng.getrandbits(1024), depth, random_edges(rng, depth)))
    write_cases("mixed", mixed)
    steady = [(rng.getrandbits(1024), 5, random_edges(rng, 5)) for _ in range(300)]
    write_cases("steady", steady)
    write_cases("directed", directed())


def build(lanes, folder):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "kl_decoder_tb", f"-GLANES={lanes}", "--Mdir", folder, "-o", "tb"]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "tb")


def run(binary, arguments):
    result = subprocess.run([binary] + arguments, cwd=ROOT, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    return result.returncode == 0 and "PASS" in result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--lanes", type=int, nargs="+", default=[16, 7])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "decoder"))
    args = parser.parse_args()

    generate(args.seed)
    ok = True
    for lanes in args.lanes:
        binary = build(lanes, os.path.join(args.build, f"lanes{lanes}"))
        random_start = ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        ok &= run(binary, ["+cases=mixed", "+freeze=8", "+stall=20", "+delay=30"] + random_start)
        ok &= run(binary, ["+cases=mixed", "+freeze=8", "+stall=20", "+delay=30", "+reset_every=211"] + random_start)
        ok &= run(binary, ["+cases=directed", "+freeze=0", "+stall=0", "+delay=0"])
        ok &= run(binary, ["+cases=steady", "+freeze=0", "+stall=0", "+delay=0", "+measure"])
    print("decoder units: " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
