#!/usr/bin/env python3
"""Failing timing endpoints grouped by unit, from report_checks -format end output."""

import argparse
import re
from collections import defaultdict

ENDPOINT = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)")
GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group (\S+)")


def unit_of(endpoint, depth):
    name = endpoint.rsplit("/", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy in a unit's name")
    args = parser.parse_args()

    groups = defaultdict(lambda: {"count": 0, "worst": 0.0, "total": 0.0, "example": ""})
    check = None
    with open(args.report) as text:
        for line in text:
            heading = GROUP.match(line)
            if heading:
                check = f"{heading.group(2)} {heading.group(3)}"
                continue
            match = ENDPOINT.match(line)
            if not match or match.group(6) != "VIOLATED" or check is None:
                continue
            slack = float(match.group(5))
            entry = groups[(check, unit_of(match.group(1), args.depth))]
            entry["count"] += 1
            entry["total"] += slack
            if slack < entry["worst"]:
                entry["worst"] = slack
                entry["example"] = match.group(1)

    print(f"{'check':<22} {'unit':<28} {'ends':>6} {'worst ps':>9} {'total ps':>10}  worst endpoint")
    for (check, unit), entry in sorted(groups.items(), key=lambda item: item[1]["worst"]):
        print(f"{check:<22} {unit:<28} {entry['count']:>6} {entry['worst']:>9.1f} {entry['total']:>10.1f}  "
              f"{entry['example']}")


if __name__ == "__main__":
    main()
