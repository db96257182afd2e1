#!/usr/bin/env python3
"""Random blocks through the decoder, every cache word checked against the model's lattice.

Writes the cases to tests/cases/decoder_*.hex, builds tests/units/kl_decoder_tb.sv with Verilator from a random
start state and runs it, at each LANES given: mixed depths with random freezes, staging delays and cache stalls;
the same with resets in mid-traffic; and a steady run of depth-5 lattices that prints the decoder's throughput.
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


def generate(seed):
    rng = random.Random(seed)
    mixed = []
    for _ in range(400):
        depth = rng.choice([0, 1, 2, 3, 4, 5, 5, 5, 5])
        mixed.append((rng.getrandbits(1024), depth, random_edges(rng, depth)))
    write_cases("mixed", mixed)
    steady = [(rng.getrandbits(1024), 5, random_edges(rng, 5)) for _ in range(300)]
    write_cases("steady", steady)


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
        ok &= run(binary, ["+cases=steady", "+freeze=0", "+stall=0", "+delay=0", "+measure"])
    print("decoder units: " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
