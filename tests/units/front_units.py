#!/usr/bin/env python3
"""Hits through the hit port, footprint and edge agreement under random stalls, checked against the model."""

import argparse
import os
import random
import struct
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import kalimba_model as model  # noqa: E402

SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x00000001, 0x807FFFFF,
            0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000]


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def field(rng, value):
    """A float's bits, sometimes replaced by a special or random pattern."""
    pick = rng.random()
    if pick < 0.04:
        return rng.choice(SPECIALS)
    if pick < 0.06:
        return rng.getrandbits(32)
    try:
        return bits_of(value)
    except OverflowError:
        return 0x7F800000


def random_hit(rng, pool):
    edge_length = 2.0 ** rng.uniform(-20, 20)
    width = edge_length * 2.0 ** rng.uniform(-7, 1.5)
    share = rng.random()
    distance = 2.0 ** rng.uniform(-10, 10)
    spread = width * (1 - share) / distance
    if rng.random() < 0.05:
        spread = -spread
    if rng.random() < 0.02:
        # Exact ties between the width and a scaled edge length
        spread, distance, width = 0.0, 1.0, edge_length * 2.0 ** -rng.randint(0, 5)
        share = 1.0

    def index():
        return 0xFFFFF if rng.random() < 0.15 else rng.choice(pool)

    # Points on and beside the diagonal that splits a cell into its upright and inverted microtriangles
    v = rng.choice([0, 1, 0x7FFF, 0x8000, 0xFFFF, rng.getrandbits(16), rng.getrandbits(16)])
    depth_guess = rng.randint(0, 5)
    cell = 1 << (16 - depth_guess)
    diagonal = (v // cell + 1) * cell - v
    u = rng.choice([rng.getrandbits(16), rng.randint(0, 0x10000 - v) if v else rng.getrandbits(16),
                    (diagonal + rng.randint(-1, 1)) % cell + cell * rng.randint(0, (1 << depth_guess) - 1)])

    return model.Hit(
        distance=field(rng, distance),
        cone_width=field(rng, width * share),
        cone_spread=field(rng, spread),
        edge_length=field(rng, edge_length),
        u=u & 0xFFFF,
        v=v,
        subtri=0xFFFFF if rng.random() < 0.02 else rng.choice(pool),
        nbr0=index(),
        nbr1=index(),
        nbr2=index(),
        hit_tag=rng.getrandbits(16),
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=50000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stall", type=int, default=20, help="percent of cycles with freeze")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "front"))
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    rng = random.Random(args.seed)
    pool = [rng.getrandbits(20) for _ in range(48)]
    hits = []
    for _ in range(args.count):
        hits.append((random_hit(rng, pool), rng.getrandbits(4), rng.getrandbits(32)))

    vector_path = os.path.join(args.build, "vectors.hex")
    result_path = os.path.join(args.build, "results.txt")
    with open(vector_path, "w") as handle:
        for hit, bias, base in hits:
            handle.write(f"{model.pack_hit(hit):064x} {bias:x} {base:08x}\n")

    names = ["kl_pkg.sv", "kl_hit_port.sv", "kl_fp_mul.sv", "kl_fp_add.sv", "kl_fp_less_equal.sv",
             "kl_footprint.sv", "kl_edge_agree.sv"]
    sources = [os.path.join(ROOT, "rtl", name) for name in names]
    sources.append(os.path.join(ROOT, "tests", "units", "kl_front_tb.sv"))
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "kl_front_tb", "-Mdir", os.path.join(args.build, "obj"), "-o", "bench"]
                   + sources, check=True, stdout=subprocess.DEVNULL)
    subprocess.run([os.path.join(args.build, "obj", "bench"), f"+vectors={vector_path}", f"+results={result_path}",
                    f"+stall={args.stall}", f"+verilator+seed+{args.seed}"], check=True, stdout=subprocess.DEVNULL)

    table = model.EdgeTable()
    failures = 0
    depths = [0] * 6
    lowered = 0
    position = 0
    clears = 0
    with open(result_path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "C":
                lower, upper = int(words[1]), int(words[2])
                if not lower <= position <= upper:
                    if failures < 10:
                        print(f"invalidation after {position} hits, expected after {lower} to {upper}")
                    failures += 1
                table.clear()
                clears += 1
                continue
            hit, bias, base = hits[position]
            position += 1
            depth = model.select_depth(model.natural_depth(hit), model.signed_bias(bias))
            row = model.select_row(hit.u, hit.v, depth)
            agreed = table.agree(hit.subtri, hit.neighbors, depth)
            edges = agreed[0] | agreed[1] << 3 | agreed[2] << 6
            depths[depth] += 1
            lowered += sum(level < depth for level in agreed)
            want = (depth, row, hit.hit_tag, hit.subtri, edges, base)
            got = tuple(int(word, 16) for word in words[1:])
            if got != want:
                if failures < 10:
                    print(f"hit {position - 1}: got {got}, model {want}")
                failures += 1
    if position != len(hits):
        print(f"{position} of {len(hits)} hits came out")
        failures += 1
    print(f"depths {depths}, lowered edges {lowered}")
    print(f"{position} hits, {clears} invalidations, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
