#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the standard cells colored by unit and the SRAMs outlined."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Units by the first level of the instance name, and their colors
UNITS = [
    ("u_hit_port", 0x1F77B4), ("u_footprint", 0x17BECF), ("u_edge_agree", 0x2CA02C),
    ("u_tags", 0xBCBD22), ("u_l1_port", 0xFF7F0E), ("u_staging", 0x8C564B),
    ("u_decoder.g_lane", 0xD62728), ("u_decoder", 0xE377C2), ("u_cache", 0x9467BD),
    ("u_packer", 0xFFD700), ("u_node_pipe", 0x7F7F7F), ("u_regs", 0xAEC7E8),
]
OTHER = 0x555555
MACRO = 0xC8C8C8


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def unit_of(instance):
    name = instance.replace("\\", "")
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return index
    return len(UNITS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kalimba_lod")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)

    dbu = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    counted = 0
    in_components = False
    with open(args.def_file) as text:
        pending = ""
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                top.shapes(die_layer).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]) * (1000.0 / dbu))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                match = component.match(pending)
                pending = ""
                if not match:
                    continue
                instance, master, x, y, orient = match.groups()
                if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = int(x) * 1000.0 / dbu
                y0 = int(y) * 1000.0 / dbu
                box = db.Box(int(x0), int(y0), int(x0 + width * 1000), int(y0 + height * 1000))
                if master.startswith("fakeram"):
                    top.shapes(macro_layer).insert(box)
                else:
                    top.shapes(layers[unit_of(instance)]).insert(box)
                counted += 1
    if counted == 0:
        raise SystemExit(f"{args.def_file}: no placed components")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("kalimba_lod"), index)
    colors = [color for _, color in UNITS] + [OTHER]
    for layer_number, color in enumerate(colors, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_number}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for source, fill, frame in (("100/0@1", MACRO, 0x303030), ("101/0@1", 0xFFFFFF, 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if source.startswith("100") else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = int(args.width * box.height() / max(box.width(), 1)) + 10
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {counted} components")


if __name__ == "__main__":
    main()
