#!/usr/bin/env python3
"""Share of SLVT cells in the final netlist against the 25% target."""

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 25.0
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class Failure(Exception):
    pass


def netlist_masters(path):
    """Master of every instance in a flat structural netlist."""
    with open(path) as text:
        body = text.read()
    body = re.sub(r"//[^\n]*", "", body)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    modules = re.findall(r"^\s*module\s", body, re.M)
    if len(modules) != 1 or not re.search(r"^\s*endmodule\b", body, re.M):
        raise Failure(f"{path}: expected one flat module, found {len(modules)}")
    masters = []
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters.append(master)
    if not masters:
        raise Failure(f"{path}: no instances found")
    return masters


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    if declared is None or declared != len(masters):
        raise Failure(f"{path}: read {len(masters)} components against {declared} declared")
    return masters


def tally(masters):
    counts = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            macros[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical[match.group(2)] += 1
        else:
            counts[match.group(2)] += 1
    return counts, physical, macros


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", help="final layout, to report the share with its physical cells")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        for path in [args.netlist] + ([args.def_file] if args.def_file else []):
            if not os.path.exists(path):
                raise Failure(f"missing input {path}")

        counts, physical, macros = tally(netlist_masters(args.netlist))
        percent, total = share(counts)
        if not total:
            raise Failure(f"{args.netlist}: no standard cells")
        print(f"netlist: {total} standard cells, " + ", ".join(
            f"{FLAVOR_NAMES[flavor]} {counts[flavor]} ({100.0 * counts[flavor] / total:.1f}%)"
            for flavor in ("L", "R", "SL")))
        print(f"netlist: {sum(macros.values())} macros left out ({', '.join(sorted(macros))}), "
              f"{sum(physical.values())} tap, filler and decap cells left out")

        if args.def_file:
            layout_counts, layout_physical, _ = tally(def_masters(args.def_file))
            if layout_counts != counts:
                raise Failure(f"{args.def_file} holds {sum(layout_counts.values())} logic cells, the netlist {total}")
            every = layout_counts + layout_physical
            every_percent, every_total = share(every)
            print(f"layout: {sum(layout_physical.values())} tap, filler and decap cells besides; counted in, "
                  f"SLVT would be {every['SL']} of {every_total} ({every_percent:.1f}%)")

        verdict = "pass" if percent <= args.limit else "FAIL"
        print(f"check-vt-share: {verdict} SLVT share of logic cells {percent:.2f}% against at most {args.limit:g}%")
        if percent > args.limit:
            sys.exit(1)
    except Failure as failure:
        print(f"check-vt-share: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
