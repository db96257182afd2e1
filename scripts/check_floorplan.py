#!/usr/bin/env python3
"""Hold a placed Kalimba-LOD layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

ASPECT = 1.6
UTILIZATION = 0.62
SRAMS = {"fakeram_256x128": "cache", "fakeram_256x64": "staging"}
PIN_CHANNEL = (18.0, 22.0)
TAP_REACH = 14.0
PASS_THROUGH_SPAN = 62.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
CHAINS = 32

# Interfaces by edge of the die
EDGES = [
    (r"^(hit_valid|hit_ready|hit_data\[\d+\])$", "west"),
    (r"^(node_in_valid|node_in_data\[\d+\])$", "west"),
    (r"^(isect_valid|isect_ready|isect_data\[\d+\])$", "east"),
    (r"^(node_out_valid|node_out_data\[\d+\])$", "east"),
    (r"^l1_", "north"),
    (r"^(reg_|clk$|cfg_clk$|rst_n$|cfg_rst_n$|scan_|test_mode$)", "south"),
]
PASS_THROUGH = r"^node_(in|out)_"

# Longest wire from a pin to its first cell (the port buffer, or the tie cell of a constant output), in um. The
# Liberty views end at the pin, so the wire behind it shows there as a bare capacitance while flat timing shares
# its resistance with the driver outside: on f16, 80 um (15 fF) behind scan_in[16] made a gap of 10.2 ps on its
# hold. On the kit's layers 8 um is about 1.4 fF and 0.3 kohm with the vias down to M1, which keeps that gap
# under 1 ps even if it shrank only in proportion to the length, against 3 ps allowed. The pins sit 1.08 um
# outside the core, and where the L1 pins crowd between two staging SRAMs their buffers fill four rows, about
# 5 um from the farthest pin, with some more for the router's detours.
PORT_WIRE = 8.0
# The clock pins feed the trees, whose roots exist only from the clock tree stage on
CLOCKS = ("clk", "cfg_clk")


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}  # name: (master, x, y, orient, status)
        self.pins = {}  # name: (layer, x, y, direction)
        self.nets = {}  # name: [(instance or PIN, pin)]
        self.routing = {}  # name: text of the routed wires, for nets on a pin


def unescape(name):
    return name.replace("\\", "")


def read_def(path, keep_routing=False):
    layout = Layout()
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    layout.die = [value / layout.units for value in numbers[:4]]
                elif words[0] == "ROW":
                    layout.rows.append((float(words[3]) / layout.units, float(words[4]) / layout.units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(layout, section, statement, keep_routing)
            statement = ""
    return layout


def parse_statement(layout, section, statement, keep_routing=False):
    units = layout.units
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            if place:
                layout.components[unescape(match.group(1))] = (
                    match.group(2), int(place.group(2)) / units, int(place.group(3)) / units,
                    place.group(4), place.group(1))
            else:
                layout.components[unescape(match.group(1))] = (match.group(2), None, None, None, "UNPLACED")
    elif section == "PINS":
        match = re.match(r"\s*-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        supply = re.search(r"\+\s+USE\s+(POWER|GROUND)", statement)
        if match and not supply:
            layout.pins[unescape(match.group(1))] = (
                layer.group(1) if layer else None,
                int(place.group(2)) / units if place else None,
                int(place.group(3)) / units if place else None,
                direction.group(1) if direction else None)
    elif section == "NETS":
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            body = statement.split(";")[0]
            body = re.split(r"\+\s+(ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHIELDNET)", body)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            name = unescape(match.group(1))
            layout.nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in connections]
            if keep_routing and any(inst == "PIN" for inst, _ in connections):
                wires = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s(.*)", statement.split(";")[0])
                layout.routing[name] = wires.group(1) if wires else ""


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "outputs": set(), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[0] in ("RECT", "POLYGON"):
                    numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    box = masters[name]["pins"].setdefault(pin, [float("inf"), float("inf"), -float("inf"),
                                                                 -float("inf")])
                    xs, ys = numbers[0::2], numbers[1::2]
                    masters[name]["pins"][pin] = [min(box[0], *xs), min(box[1], *ys), max(box[2], *xs),
                                                  max(box[3], *ys)]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_make_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, what, detail=""):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failures.append(what)


def footprint(component, masters):
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_outline(layout, geometry, report):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.check(abs(width / height - ASPECT) <= 0.02 and width > height, "outline 1.6:1, wide side horizontal",
                 f"{width:.2f} x {height:.2f} um")
    figures = geometry["figures"]
    core = geometry["layout"]["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = (figures["cell_area"] + figures["scan_area"] + figures["macro_area"]) / core_area
    report.check(abs(start - UTILIZATION) <= 0.015, "starting utilization 62%", f"{100 * start:.1f}%")


def check_macros(layout, masters, geometry, report):
    core = geometry["layout"]["core"]
    rows = {"cache": [], "staging": []}
    for name, component in layout.components.items():
        if component[0] in SRAMS:
            rows[SRAMS[component[0]]].append((name, component))
    report.check(len(rows["cache"]) == 8 and len(rows["staging"]) == 8, "eight cache and eight staging SRAMs",
                 f"{len(rows['cache'])} and {len(rows['staging'])}")

    boxes = []
    for role, members in rows.items():
        members.sort(key=lambda item: item[1][1])
        orients = [component[3] for _, component in members]
        report.check(all(component[4] == "FIXED" for _, component in members), f"{role} SRAMs fixed")
        report.check(orients == ["FN", "N"] * (len(members) // 2), f"{role} SRAMs upright in mirrored pairs",
                     " ".join(orients))
        ys = {round(component[2], 3) for _, component in members}
        report.check(len(ys) == 1, f"{role} SRAMs in one row", f"y {sorted(ys)}")
        for index in range(0, len(members) - 1, 2):
            left = footprint(members[index][1], masters)
            right = footprint(members[index + 1][1], masters)
            channel = right[0] - left[2]
            report.check(PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1], f"{role} pair {index // 2} pin channel",
                         f"{channel:.2f} um")
        for name, component in members:
            boxes.append((name, footprint(component, masters)))

    staging_tops = {round(box[3], 3) for name, box in boxes if layout.components[name][0] == "fakeram_256x64"}
    report.check(staging_tops == {round(core[3], 3)}, "staging row flush with the north edge of the core",
                 f"tops {sorted(staging_tops)}, core top {core[3]}")

    for name, box in boxes:
        gaps = [box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3]]
        inside = min(gaps) >= -1e-6
        reach = all(gap < 1e-3 or gap >= TAP_REACH for gap in gaps)
        report.check(inside and reach, f"{name} inside the core, flush or 14 um from each edge",
                     " ".join(f"{gap:.2f}" for gap in gaps))
    overlaps = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
                if box_a[0] < box_b[2] - 1e-6 and box_b[0] < box_a[2] - 1e-6
                and box_a[1] < box_b[3] - 1e-6 and box_b[1] < box_a[3] - 1e-6]
    report.check(not overlaps, "SRAMs do not overlap", ", ".join(f"{a}/{b}" for a, b in overlaps[:4]))
    return boxes


def check_keepouts(layout, masters, boxes, halo, report):
    intruders = []
    for name, component in layout.components.items():
        master = component[0]
        if master in SRAMS or component[1] is None:
            continue
        x0, y0, x1, y1 = footprint(component, masters)
        for sram, box in boxes:
            if x0 < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < x1 and \
                    y0 < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < y1:
                intruders.append(f"{name} near {sram}")
                break
    report.check(not intruders, f"no cell within the {halo} um keep-out of an SRAM",
                 f"{len(intruders)}: " + ", ".join(intruders[:3]) if intruders else "")
    unplaced = [name for name, component in layout.components.items() if component[1] is None]
    report.check(not unplaced, "every instance placed", ", ".join(unplaced[:3]))


def edge_of(layout, x, y):
    x0, y0, x1, y1 = layout.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(layout, report):
    wrong = []
    missing = []
    bad_layer = []
    for name, (layer, x, y, _) in layout.pins.items():
        if x is None:
            missing.append(name)
            continue
        if layer not in SIGNAL_LAYERS:
            bad_layer.append(f"{name} on {layer}")
        for pattern, edge in EDGES:
            if re.search(pattern, name):
                found = edge_of(layout, x, y)
                if found != edge:
                    wrong.append(f"{name} on {found}")
                break
        else:
            wrong.append(f"{name} has no side")
    report.check(not missing, "every pin placed", ", ".join(missing[:4]))
    report.check(not wrong, "pins on their interface's edge", f"{len(wrong)}: " + ", ".join(wrong[:4]))
    report.check(not bad_layer, "pins on signal layers", ", ".join(bad_layer[:4]))

    y0 = layout.die[1]
    high = [name for name, (layer, x, y, _) in layout.pins.items()
            if re.search(PASS_THROUGH, name) and y is not None and
            (y - y0 > PASS_THROUGH_SPAN or layer not in ("M4", "M6"))]
    report.check(not high, "pass-through pins on M4 or M6 in the lowest 60 um", ", ".join(high[:4]))

    clock = layout.pins.get("clk")
    if clock and clock[1] is not None:
        middle = (layout.die[0] + layout.die[2]) / 2
        report.check(edge_of(layout, clock[1], clock[2]) == "south" and
                     abs(clock[1] - middle) <= 0.05 * (layout.die[2] - layout.die[0]),
                     "clk enters at the middle of the south edge", f"x {clock[1]:.1f} um")
    else:
        report.check(False, "clk enters at the middle of the south edge", "no clk pin")


class Netlist:
    """Pin-to-net lookup over the DEF's connections."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if layout.pins.get(pin, (None, None, None, "INPUT"))[3] == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                    continue
                master = layout.components.get(inst, ("?",))[0]
                if pin in self.masters.get(master, {"outputs": set()})["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def terminal_loads(self, net):
        """Loads of a net, looking through the buffers and inverters that repairs put in."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and re.match(r"(BUF|INV|CKINV|HB)", self.master(inst)):
                    frontier.append(self.net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def master(self, inst):
        return self.layout.components.get(inst, ("?",))[0]

    def clock_of(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None

    def register_behind(self, inst, pin):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return None
            source, _ = driver
            master = self.master(source)
            if re.match(r"(SDFH|DFF)", master):
                return source
            if not re.match(r"(BUF|INV|CKINV|HB)", master):
                return None
            net = self.net_of.get((source, "A"))
        return None


def scan_elements(layout):
    """Scan registers with the pin that takes the chain and the pin that carries the data."""
    elements = {}
    for name, component in layout.components.items():
        master = component[0]
        if master.startswith("SDFH"):
            elements[name] = ((name, "SI"), (name, "D"))
        elif master.startswith("DFFASRHQN"):
            elements[name] = ((f"{name}_scan_mux", "A2"), (f"{name}_scan_mux", "B2"))
        elif re.match(r"DFF", master):
            elements[name] = (None, None)
    return elements


def check_chains(layout, masters, report):
    netlist = Netlist(layout, masters)
    elements = scan_elements(layout)
    plain = [name for name, (scan_pin, _) in elements.items() if scan_pin is None]
    report.check(not plain, "every register is a scan register", ", ".join(plain[:3]))

    owner = {}
    for name, (scan_pin, _) in elements.items():
        if scan_pin:
            owner[scan_pin] = name

    seen = set()
    lengths = []
    problems = []
    for chain in range(CHAINS):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        clocks = set()
        members = []
        for _ in range(len(elements) + 1):
            next_register = None
            for load in netlist.terminal_loads(net):
                if load in owner:
                    next_register = owner[load]
                    break
            if next_register is None:
                break
            if next_register in seen:
                problems.append(f"chain {chain} meets {next_register} twice")
                break
            seen.add(next_register)
            members.append(next_register)
            clocks.add(netlist.clock_of(next_register))
            net = netlist.net_of.get((next_register, "QN"))
        ends = [load for load in netlist.terminal_loads(net) if load == ("PIN", f"scan_out[{chain}]")]
        if not ends:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        expected = "cfg_clk" if chain == CHAINS - 1 else "clk"
        if clocks != {expected}:
            problems.append(f"chain {chain} holds registers of {sorted(str(c) for c in clocks)}")
        if members:
            last = members[-1]
            source = netlist.register_behind(*elements[last][1])
            if source and netlist.clock_of(source) != netlist.clock_of(last):
                problems.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(len(members))

    scannable = {name for name, (scan_pin, _) in elements.items() if scan_pin}
    missing = scannable - seen
    report.check(not problems, "32 chains from scan_in to scan_out, one clock each, no synchronizer at an end",
                 "; ".join(problems[:4]))
    report.check(not missing, "every scan register on a chain", f"{len(missing)} left out")
    if lengths:
        report.check(max(lengths[:-1]) - min(lengths[:-1]) <= 1, "clk chains of equal length",
                     f"{min(lengths[:-1])} to {max(lengths[:-1])}, cfg_clk chain {lengths[-1]}")

    scan_en_loads = set(netlist.terminal_loads(netlist.net_of.get(("PIN", "scan_en"))))
    unheld = [name for name in scannable if layout.components[name][0].startswith("SDFH")
              and (name, "SE") not in scan_en_loads]
    report.check(not unheld, "scan_en reaches every scan enable through buffers", ", ".join(unheld[:3]))
    direct = len([1 for inst, pin in netlist.loads.get(netlist.net_of.get(("PIN", "scan_en")), [])])
    report.check(direct <= 16, "scan_en drives a buffer tree", f"{direct} loads on the port")


def pin_place(component, masters, pin):
    """Centre of a cell's pin in the die, in um."""
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    x0, y0, x1, y1 = masters[master]["pins"][pin]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    inside = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return x + inside[0], y + inside[1]


def routed_length(wires, units):
    """Length of a net's routed wires in um, from the DEF's points; vias, patches and virtual joins add none."""
    length = 0.0
    for path in re.split(r"\bNEW\b", wires):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "VIRTUAL":
                previous = None
                index += 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = previous[0] if values[0] == "*" and previous else float(values[0])
                y = previous[1] if values[1] == "*" and previous else float(values[1])
                if previous is not None:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = end + 1
                continue
            index += 1
    return length / units


def check_port_wires(layout, masters, routed, report):
    """Wire between each pin and its first cell: routed length on the routed layout, else the distance from the pin
    to the cell's pin on the placed one."""
    source = routed or layout
    kind = "routed wire" if routed else "distance on the placement"
    netlist = {}
    for net, connections in source.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                netlist[pin] = net
    worst = {}
    crowded = []
    for name, (_, x, y, _) in sorted(source.pins.items()):
        if not routed and name in CLOCKS:
            continue
        net = netlist.get(name)
        cells = [(inst, pin) for inst, pin in source.nets.get(net, []) if inst != "PIN"]
        if len(cells) != 1 or x is None:
            crowded.append(f"{name} ({len(cells)} cells)")
            continue
        inst, pin = cells[0]
        if routed:
            if net not in source.routing:
                crowded.append(f"{name} (no wires)")
                continue
            length = routed_length(source.routing[net], source.units)
        else:
            cell_x, cell_y = pin_place(source.components[inst], masters, pin)
            length = abs(cell_x - x) + abs(cell_y - y)
        edge = edge_of(source, x, y)
        if edge not in worst or length > worst[edge][0]:
            worst[edge] = (length, name, inst)
    report.check(not crowded, "every port's net holds one cell",
                 f"{len(crowded)}: " + ", ".join(crowded[:4]) if crowded else "")
    if not worst:
        report.check(False, f"pins within {PORT_WIRE:g} um of their first cells", "no port measured")
        return
    longest = max(worst.values())
    edges = ", ".join(f"{edge} {worst[edge][0]:.2f}" for edge in ("west", "east", "north", "south") if edge in worst)
    report.check(longest[0] <= PORT_WIRE, f"pins within {PORT_WIRE:g} um of their first cells ({kind})",
                 f"longest {longest[0]:.2f} um, {longest[1]} to {longest[2]}; by edge {edges}")


def check_layers(settings, routed, report):
    def level(layer):
        return int(layer.lstrip("M"))

    report.check(settings.get("MIN_ROUTING_LAYER") == "M2" and level(settings.get("MAX_ROUTING_LAYER", "M9")) <= 7,
                 "flow routes signals on M2 to M7",
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    if routed:
        upper = sorted({layer for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", routed)
                        if level(layer) > 7})
        report.check(not upper, "no signal wire on M8 or M9", ", ".join(upper))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--geometry", required=True, help="the floorplan's figures (JSON)")
    parser.add_argument("--routed", help="routed DEF, for the layers of its signal wires and the wires at its pins")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    masters = read_lef_masters(args.lef)
    settings = read_make_settings(args.config)
    with open(args.geometry) as data:
        geometry = json.load(data)

    report = Report()
    check_outline(layout, geometry, report)
    boxes = check_macros(layout, masters, geometry, report)
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    check_keepouts(layout, masters, boxes, halo, report)
    check_pins(layout, report)
    check_chains(layout, masters, report)
    routed = None
    if args.routed:
        check_port_wires(layout, masters, read_def(args.routed, keep_routing=True), report)
        with open(args.routed) as text:
            routed = text.read().split("\nNETS", 1)[-1]
    else:
        check_port_wires(layout, masters, None, report)
    check_layers(settings, routed, report)

    print("\n".join(report.lines))
    if report.failures:
        print(f"check-floorplan: {len(report.failures)} of {len(report.lines)} checks failed")
        sys.exit(1)
    print(f"check-floorplan: all {len(report.lines)} checks passed")


if __name__ == "__main__":
    main()
