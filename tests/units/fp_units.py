#!/usr/bin/env python3
"""Random and corner-case vectors through the FP32 multiply and add, checked against the reference model."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import kalimba_model as model  # noqa: E402

EXPONENTS = [0, 1, 2, 3, 23, 24, 25, 63, 64, 100, 125, 126, 127, 128, 129, 150, 190, 191, 192, 252, 253, 254, 255]
FRACTIONS = [0, 1, 2, 0x400000, 0x7FFFFF, 0x7FFFFE, 0x3FFFFF, 0x555555, 0x2AAAAA]


def random_float(rng, near=None):
    sign = rng.getrandbits(1)
    pick = rng.random()
    if near is not None and pick < 0.4:
        exponent = min(255, max(0, near + rng.randint(-2, 2)))
    elif pick < 0.7:
        exponent = rng.choice(EXPONENTS)
    else:
        exponent = rng.randint(0, 255)
    fraction = rng.choice(FRACTIONS) if rng.random() < 0.3 else rng.getrandbits(23)
    return sign << 31 | exponent << 23 | fraction


def operand_pairs(rng, count):
    pairs = []
    for _ in range(count):
        a = random_float(rng)
        kind = rng.random()
        if kind < 0.3:
            b = random_float(rng, near=(a >> 23) & 0xFF)
        elif kind < 0.5:
            # Products near the edges of the normal range
            target = rng.choice([1, 2, 3, 127 + 126, 127 + 127, 127 + 128, 127 + 254, 127 + 253])
            exponent = min(254, max(1, target - ((a >> 23) & 0xFF)))
            b = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        elif kind < 0.6:
            # Opposite signs and nearly equal magnitudes
            b = (a ^ 0x80000000) + rng.randint(-3, 3)
            b &= 0xFFFFFFFF
        else:
            b = random_float(rng)
        pairs.append((a, b))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "fp"))
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    rng = random.Random(args.seed)
    pairs = operand_pairs(rng, args.count)
    vector_path = os.path.join(args.build, "vectors.hex")
    result_path = os.path.join(args.build, "results.hex")
    with open(vector_path, "w") as handle:
        for a, b in pairs:
            handle.write(f"{a:08x} {b:08x}\n")

    sources = [os.path.join(ROOT, "rtl", name) for name in ("kl_pkg.sv", "kl_fp_mul.sv", "kl_fp_add.sv")]
    sources.append(os.path.join(ROOT, "tests", "units", "kl_fp_units_tb.sv"))
    subprocess.run(["verilator", "--binary", "-j", "4", "--top-module", "kl_fp_units_tb", "--timing", "-Mdir",
                    os.path.join(args.build, "obj"), "-o", "bench"] + sources, check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run([os.path.join(args.build, "obj", "bench"), f"+vectors={vector_path}",
                    f"+results={result_path}"], check=True)

    failures = {"multiply": 0, "add": 0}
    with open(result_path) as handle:
        lines = handle.read().split()
    lines = [" ".join(lines[index:index + 2]) for index in range(0, len(lines), 2)]
    if len(lines) != len(pairs):
        print(f"bench returned {len(lines)} results for {len(pairs)} pairs")
        return 1
    for (a, b), line in zip(pairs, lines):
        product, total = (int(field, 16) for field in line.split())
        for name, got, want in (("multiply", product, model.fmul(a, b)), ("add", total, model.fadd(a, b))):
            if got != want:
                if failures[name] < 10:
                    print(f"{name} {a:08x} {b:08x}: got {got:08x}, model {want:08x}")
                failures[name] += 1
    print(f"{len(pairs)} pairs, multiply failures {failures['multiply']}, add failures {failures['add']}")
    return 1 if any(failures.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
