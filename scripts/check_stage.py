#!/usr/bin/env python3
"""Hold a saved layout stage to the CI gates, less what signoff/pending lists."""

import argparse
import re
import sys

REPORT_KEYS = {
    "setup_wns_slow", "setup_tns_slow", "hold_wns_slow", "hold_tns_slow",
    "setup_wns_fast", "setup_tns_fast", "hold_wns_fast", "hold_tns_fast",
    "cells", "cell_area_um2", "flops", "buffers", "cells_LVT", "cells_RVT", "cells_SLVT",
    "utilization_pct", "unconstrained_endpoints", "unconstrained_scan_pins", "open_supply_pins", "macros", "illegal_macros",
    "unrouted_nets", "stage", "parasitics",
}

# Messages of the timing engine when an SDC object matches nothing
UNMATCHED = re.compile(r"(not found|matched nothing|no (ports|pins|cells|clocks|nets) match)", re.IGNORECASE)


def read_report(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in REPORT_KEYS or len(words) < 2:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
            figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def last_match(path, pattern):
    found = None
    with open(path) as log:
        for line in log:
            match = re.search(pattern, line)
            if match:
                found = match
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="figures written by flow/report.tcl")
    parser.add_argument("--log", required=True, help="log of the run that wrote the figures")
    parser.add_argument("--route-log", help="detailed routing log, for its last violation count")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_report(args.report)
    pending = read_pending(args.pending)
    routed = args.route_log is not None

    needed = ["setup_wns_slow", "setup_wns_fast", "hold_wns_slow", "hold_wns_fast",
              "unconstrained_endpoints", "open_supply_pins", "illegal_macros", "macros"]
    if routed:
        needed.append("unrouted_nets")
    missing = [key for key in needed if key not in figures]
    if missing:
        sys.exit(f"{args.report}: no figure for {', '.join(missing)}")

    with open(args.log) as log:
        unmatched = [line.rstrip() for line in log if UNMATCHED.search(line)]

    gates = [
        ("flow_setup_slack", min(float(figures["setup_wns_slow"]), float(figures["setup_wns_fast"])) >= 0,
         f"worst setup slack {figures['setup_wns_slow']} ps slow, {figures['setup_wns_fast']} ps fast"),
        ("flow_hold_slack", min(float(figures["hold_wns_slow"]), float(figures["hold_wns_fast"])) >= 0,
         f"worst hold slack {figures['hold_wns_slow']} ps slow, {figures['hold_wns_fast']} ps fast"),
        ("flow_unconstrained", int(figures["unconstrained_endpoints"]) == 0,
         f"{figures['unconstrained_endpoints']} unconstrained endpoints or unclocked registers"),
        ("flow_unmatched_constraints", not unmatched,
         f"{len(unmatched)} constraint messages of objects not found" + (f": {unmatched[0]}" if unmatched else "")),
        ("flow_open_supply", int(figures["open_supply_pins"]) == 0,
         f"{figures['open_supply_pins']} supply pins unconnected"),
        ("flow_illegal_macros", int(figures["illegal_macros"]) == 0 and int(figures["macros"]) == 16,
         f"{figures['illegal_macros']} illegal of {figures['macros']} macros (16 expected)"),
    ]
    if routed:
        drc = last_match(args.route_log, r"Number of violations = (\d+)")
        if drc is None:
            sys.exit(f"{args.route_log}: no violation count")
        gates.append(("flow_drc", int(drc.group(1)) == 0, f"{drc.group(1)} router DRC violations"))
        gates.append(("flow_unrouted", int(figures["unrouted_nets"]) == 0,
                      f"{figures['unrouted_nets']} unrouted nets"))

    failed = 0
    for key, good, text in gates:
        if good:
            verdict = "pass"
        elif key in pending:
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:8s}{key:28s}{text}")
    print(f"{figures.get('stage', '?')}: {failed} failing gate(s) not listed in {args.pending}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
