#!/usr/bin/env python3
"""Four-state simulation: no control output is unknown after both resets at their minimum lengths."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import Failure, write_cell_models  # noqa: E402

OUTPUTS = 6
CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:L|R|SL))\b")


def cells_named(paths):
    masters = set()
    for path in paths:
        with open(path) as text:
            masters.update(CELL.findall(text.read()))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", nargs="+", help="RTL files in compile order")
    design.add_argument("--netlist", help="synthesized or final netlist")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM simulation models")
    parser.add_argument("--bench", required=True, help="reset testbench")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line; {files} stands for the argument file and {work} for the folder")
    args = parser.parse_args()

    start = time.time()
    what = "RTL" if args.rtl else "netlist"
    try:
        sources = args.rtl or [args.netlist]
        for path in sources + [args.bench, args.kit_models] + args.models:
            if not os.path.exists(path):
                raise Failure(f"missing input {path}")

        # Cell models for whatever kit cells the design names, the clock gates of the RTL among them
        os.makedirs(args.work, exist_ok=True)
        cells = os.path.join(args.work, "cells.v")
        count = write_cell_models(cells_named(sources), args.kit_models, cells)
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as out:
            for path in [cells] + args.models + sources + [args.bench]:
                out.write(os.path.abspath(path) + "\n")

        command = args.simulate.format(files=os.path.abspath(files), work=os.path.abspath(args.work))
        log_path = os.path.join(args.work, "simulation.log")
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            text = log.read()

        results = re.findall(r"^OUTPUT (\w+) samples (\d+) unknown (\d+) high (\d+) high_in_reset (\d+) (PASS|FAIL)$",
                             text, re.M)
        for name, samples, unknown, high, high_in_reset, verdict in results:
            print(f"{verdict.lower() if verdict == 'PASS' else verdict}  {name}: {samples} samples, "
                  f"{unknown} unknown, {high} high, {high_in_reset} high in reset")
        for line in re.findall(r"^UNKNOWN .*$", text, re.M)[:6]:
            print(f"    {line}")
        verdict = re.search(r"^RESETX (PASS|FAIL)$", text, re.M)
        passed = [result for result in results if result[5] == "PASS"]
        if status != 0 or not verdict or verdict.group(1) != "PASS" or len(results) != OUTPUTS \
                or len(passed) != OUTPUTS or any(int(result[1]) == 0 for result in results):
            tail = "\n".join(text.strip().splitlines()[-8:])
            raise Failure(f"{what}: exit {status}, {len(passed)} of {OUTPUTS} control outputs known and low in "
                          f"reset; log {log_path}\n{tail}")
        print(f"check-reset-x: {what} ({count} kit cell types) has every control output known once its "
              f"domain is in reset, and low there ({time.time() - start:.0f} s)")
    except Failure as failure:
        print(f"check-reset-x: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
