#!/usr/bin/env python3
"""Kalimba-LOD outline and bands from the synthesized netlist."""

import argparse
import json
import math
import re
import sys

UTILIZATION = 0.62
ASPECT = 1.6  # width over height

# Outline fixed at RTL freeze: cell and scan area of the frozen netlist at 6 lanes, in um2
FROZEN_CELL_AREA = 16805.8
FROZEN_SCAN_AREA = 2096.6

SITE_W = 0.054
ROW_H = 0.27
MARGIN = 1.08  # die to core, 4 rows and 20 sites
MACRO_GRID_Y = 2.16  # rows (0.27) and M4 tracks (0.048) line up with the SRAM pins here
M4_PITCH = 0.048
MACRO_GRID_X = 0.432  # sites (0.054) and M5 tracks (0.048)

SOUTH_BAND = 16.0
PIN_CHANNEL = 20.0
WEST_SHARE = 45.0 / (45.0 + 27.0)  # west column against the east column
PASS_THROUGH_SPAN = 60.0  # pass-through pins take the lowest part of the west and east edges

CACHE_MASTER = "fakeram_256x128"
STAGING_MASTER = "fakeram_256x64"
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def count_masters(netlist, sizes):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def area_of(master, sizes):
    width, height = sizes[master]
    return width * height


def estimate(counts, sizes):
    """Cell area after scan insertion, and the macro area."""
    cells = 0.0
    macros = 0.0
    flops = 0
    async_flops = 0
    scan_growth = 0.0
    for master, count in counts.items():
        if master in (CACHE_MASTER, STAGING_MASTER):
            macros += count * area_of(master, sizes)
            continue
        cells += count * area_of(master, sizes)
        base, _, flavor = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            flops += count
            twin = f"{SCAN_TWIN[base]}_ASAP7_75t_{flavor}"
            scan_growth += count * (area_of(twin, sizes) - area_of(master, sizes))
        elif base.startswith("DFFASRHQN"):
            async_flops += count
            flops += count
            scan_growth += count * (area_of(f"AO22x1_ASAP7_75t_{flavor}", sizes) +
                                    area_of(f"INVx1_ASAP7_75t_{flavor}", sizes))
    return {
        "cell_area": cells,
        "scan_area": scan_growth,
        "macro_area": macros,
        "flops": flops,
        "async_flops": async_flops,
        "cache_srams": counts.get(CACHE_MASTER, 0),
        "staging_srams": counts.get(STAGING_MASTER, 0),
        "cells": sum(count for master, count in counts.items()
                     if master not in (CACHE_MASTER, STAGING_MASTER)),
    }


def plan(figures, sizes):
    cache_w, cache_h = sizes[CACHE_MASTER]
    staging_w, staging_h = sizes[STAGING_MASTER]

    # Outline from the utilization and the aspect ratio
    core_area = (figures["cell_area"] + figures["scan_area"] + figures["macro_area"]) / UTILIZATION
    core_h = math.sqrt(core_area / ASPECT)
    core_w = core_h * ASPECT

    pair_w = snap_up(2 * cache_w + PIN_CHANNEL, MACRO_GRID_X)
    pairs_w = 4 * pair_w
    core_w = max(core_w, pairs_w + 2 * 16.0)
    core_w = snap_up(core_w, 20 * SITE_W)

    # The staging row sits flush with the core top, its pins on M4 tracks
    rows = math.ceil(core_h / ROW_H - 1e-9)
    while round((MARGIN + rows * ROW_H - staging_h) * 1000) % round(M4_PITCH * 1000):
        rows += 1
    core_h = round(rows * ROW_H, 3)

    die_w = core_w + 2 * MARGIN
    die_h = core_h + 2 * MARGIN
    core_x0, core_y0 = MARGIN, MARGIN
    core_x1, core_y1 = MARGIN + core_w, MARGIN + core_h

    # Bands, bottom to top
    cache_y = snap_up(core_y0 + SOUTH_BAND, MACRO_GRID_Y)
    staging_y = core_y1 - staging_h
    middle = staging_y - (cache_y + cache_h)
    if middle < 14.0:
        sys.exit(f"floorplan: middle channel of {middle:.1f} um leaves no room for the decoder")

    # Columns, west to east
    spare = core_w - pairs_w
    west = snap_down(core_x0 + spare * WEST_SHARE, MACRO_GRID_X) - core_x0
    pair_x = [core_x0 + west + index * pair_w for index in range(4)]
    east = core_x1 - (pair_x[-1] + pair_w)

    slots = []
    for index, x in enumerate(pair_x):
        slots.append((round(x, 3), "MY"))
        slots.append((round(x + snap_up(cache_w + PIN_CHANNEL, MACRO_GRID_X), 3), "R0"))

    return {
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [core_x0, core_y0, round(core_x1, 3), round(core_y1, 3)],
        "south_band": round(cache_y - core_y0, 3),
        "cache_y": round(cache_y, 3),
        "middle_channel": round(middle, 3),
        "staging_y": round(staging_y, 3),
        "west_column": round(west, 3),
        "east_column": round(east, 3),
        "pin_channel": PIN_CHANNEL,
        "slots": slots,
        "pass_through_span": PASS_THROUGH_SPAN,
        "utilization": UTILIZATION,
        "aspect": ASPECT,
    }


def write_make(layout, path):
    die = " ".join(f"{value:.3f}" for value in layout["die"])
    core = " ".join(f"{value:.3f}" for value in layout["core"])
    with open(path, "w") as out:
        out.write(f"export DIE_AREA = {die}\n")
        out.write(f"export CORE_AREA = {core}\n")


def write_tcl(layout, figures, path):
    with open(path, "w") as out:
        out.write("# Band geometry of the Kalimba-LOD floorplan, in um\n")
        for key in ("south_band", "cache_y", "middle_channel", "staging_y", "west_column",
                    "east_column", "pin_channel", "pass_through_span", "utilization", "aspect"):
            out.write(f"set ::floorplan({key}) {layout[key]}\n")
        out.write(f"set ::floorplan(die) {{{' '.join(str(v) for v in layout['die'])}}}\n")
        out.write(f"set ::floorplan(core) {{{' '.join(str(v) for v in layout['core'])}}}\n")
        slots = " ".join(f"{{{x} {orient}}}" for x, orient in layout["slots"])
        out.write(f"set ::floorplan(slots) {{{slots}}}\n")
        out.write(f"set ::floorplan(flops) {figures['flops']}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--make", required=True, help="make fragment to write")
    parser.add_argument("--tcl", required=True, help="Tcl geometry to write")
    parser.add_argument("--json", help="figures and geometry as JSON")
    parser.add_argument("--cell-area", type=float, help="cell area in um2 in place of the netlist's")
    parser.add_argument("--recompute", action="store_true",
                        help="size the outline from this netlist rather than the frozen areas")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = count_masters(args.netlist, sizes)
    figures = estimate(counts, sizes)
    if not args.recompute:
        figures["netlist_cell_area"] = figures["cell_area"]
        figures["cell_area"] = FROZEN_CELL_AREA
        figures["scan_area"] = FROZEN_SCAN_AREA
    if args.cell_area:
        figures["cell_area"] = args.cell_area
    if figures["cache_srams"] != 8 or figures["staging_srams"] != 8:
        sys.exit(f"floorplan: expected 8 + 8 SRAMs, found {figures['cache_srams']} + "
                 f"{figures['staging_srams']}")
    layout = plan(figures, sizes)
    write_make(layout, args.make)
    write_tcl(layout, figures, args.tcl)
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"figures": figures, "layout": layout}, out, indent=1)

    die = layout["die"]
    print(f"floorplan: {figures['cells']} cells, {figures['cell_area']:.0f} um2 + "
          f"{figures['scan_area']:.0f} um2 scan + {figures['macro_area']:.0f} um2 SRAM; "
          f"die {die[2]:.2f} x {die[3]:.2f} um; middle channel {layout['middle_channel']:.1f} um, "
          f"west {layout['west_column']:.1f} um, east {layout['east_column']:.1f} um")


if __name__ == "__main__":
    main()
