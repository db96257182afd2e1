#!/usr/bin/env python3
"""Port timing of the hand-off Liberty views against the port budgets, as a reStructuredText page."""

import argparse
import bisect
import re
import sys

CORNERS = ["slow", "typical", "fast"]
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Failure(Exception):
    pass


def liberty_groups(path):
    """The Liberty file as nested (name, arguments, items) groups; attributes have items None."""
    with open(path) as text:
        body = text.read()
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', body)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return items
            if tokens[position] == ":":
                items.append((name, tokens[position + 1].strip('"'), None))
                position += 3 if tokens[position + 2] == ";" else 2
                continue
            if tokens[position] != "(":
                raise Failure(f"{path}: cannot read the Liberty near {' '.join(tokens[position - 3:position + 3])}")
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                items.append((name, arguments, group()))
            else:
                position += position < len(tokens) and tokens[position] == ";"
                items.append((name, arguments, None))
        return items

    return group()


def interpolate(axis, values, x):
    """Linear, and extended from the end segments as a timer does."""
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    share = (x - axis[at - 1]) / (axis[at] - axis[at - 1])
    return values[at - 1] + share * (values[at] - values[at - 1])


class View:
    """Timing groups of one cell's pins, with their tables as functions of the transitions and the load."""

    def __init__(self, path):
        (library,) = [body for name, _, body in liberty_groups(path) if name == "library"]
        self.templates = {}
        cells = []
        for name, arguments, body in library:
            if name == "lu_table_template":
                variables = {key: value for key, value, inner in body if inner is None}
                indexes = {key: [float(x) for x in value[0].split(",")] for key, value, inner in body
                           if key.startswith("index_")}
                self.templates[arguments[0]] = [(variables[f"variable_{n}"], indexes[f"index_{n}"])
                                                for n in (1, 2) if f"variable_{n}" in variables]
            if name == "cell":
                cells.append(body)
        if len(cells) != 1:
            raise Failure(f"{path}: {len(cells)} cells, one expected")
        self.pins = {}
        self.capacitance = {}
        self.collect(cells[0])
        if not self.pins:
            raise Failure(f"{path}: no pins")

    def collect(self, items):
        for name, arguments, body in items:
            if name == "bus":
                self.collect(body)
            if name == "pin":
                self.pins[arguments[0]] = [inner for key, _, inner in body if key == "timing"]
                self.capacitance[arguments[0]] = float(dict((key, value) for key, value, inner in body
                                                            if inner is None).get("capacitance", 0))

    def table(self, arguments, body):
        rows = [[float(x) for x in row.split(",")] for key, value, _ in body if key == "values" for row in value]
        axes = [] if arguments[0] == "scalar" else self.templates[arguments[0]]
        return axes, rows

    def figures(self, pin, kind, related, early, environment):
        """Each table of the pin's timing groups of that kind, evaluated in the environment."""
        found = []
        for timing in self.pins[pin]:
            attributes = {key: value for key, value, inner in timing if inner is None}
            if attributes.get("timing_type") != kind or attributes.get("related_pin", related) != related:
                continue
            if early is not None and ("sdf_cond" in attributes) != early:
                continue
            for key, arguments, body in timing:
                if key in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    axes, rows = self.table(arguments, body)
                    if not axes:
                        found.append(rows[0][0])
                    elif len(axes) == 1:
                        found.append(interpolate(axes[0][1], rows[0], environment[axes[0][0]]))
                    else:
                        column = [interpolate(axes[1][1], row, environment[axes[1][0]]) for row in rows]
                        found.append(interpolate(axes[0][1], column, environment[axes[0][0]]))
        return found


def path_rows(text):
    """Rows of a full path report: slew, delay and time where given, and the description."""
    rows = []
    for line in text.splitlines():
        match = re.match(r"^\s*((?:-?\d+\.\d+\s+){1,3})(?:[\^v] )?\s*(\S.*?)\s*$", line)
        if not match:
            continue
        numbers = [float(x) for x in match.group(1).split()]
        rows.append(dict(zip(["slew", "delay", "time"][3 - len(numbers):], numbers), what=match.group(2)))
    return rows


def row(rows, pattern, path):
    for entry in rows:
        if re.fullmatch(pattern, entry["what"]):
            return entry
    raise Failure(f"no line '{pattern}' in the path from {path}")


def environment(text, port, direction):
    """What the constraints and the layout around the block give a port's worst path."""
    rows = path_rows(text)
    arrival = [i for i, entry in enumerate(rows) if entry["what"] == "data arrival time"]
    required = [i for i, entry in enumerate(rows) if entry["what"] == "data required time"]
    if not arrival or not required:
        raise Failure(f"cannot read the path of {port}")
    launch, capture = rows[:arrival[0]], rows[arrival[0] + 1:required[0] + 1]
    launch_clock = re.fullmatch(r"clock (\S+) \(rise edge\)", launch[0]["what"])
    capture_clock = re.fullmatch(r"clock (\S+) \(rise edge\)", capture[0]["what"])
    if not launch_clock or not capture_clock:
        raise Failure(f"no clock edge at the start of the path of {port}")
    found = {"edge": capture[0]["time"], "required": required and rows[required[0]]["time"],
             "slack": row(rows, r"slack \((MET|VIOLATED)\)", port)["time"]}
    if direction == "in":
        external = row(launch, r"input external delay", port)
        found["clock"] = capture_clock.group(1)
        found["reference"] = launch[launch.index(external) - 1]["time"]
        launch_port = row(launch, re.escape(launch_clock.group(1)) + r" \(in\)", port)
        found["launch_port"] = launch_port["time"]
        found["launch_slew"] = launch_port["slew"]
        found["external"] = external["delay"]
        found["at_external"] = external["time"]
        data_port = row(launch, re.escape(port) + r" \(in\)", port)
        found["driver"] = data_port["delay"]
        found["data_slew"] = data_port["slew"]
        clock_port = row(capture, re.escape(found["clock"]) + r" \(in\)", port)
        found["uncertainty"] = row(capture, r"clock uncertainty", port)["delay"]
    else:
        found["clock"] = launch_clock.group(1)
        found["external"] = -row(capture, r"output external delay", port)["delay"]
        found["uncertainty"] = row(capture, r"clock uncertainty", port)["delay"]
        clock_port = row(launch, re.escape(found["clock"]) + r" \(in\)", port)
    found["clock_driver"] = clock_port["delay"]
    found["clock_slew"] = clock_port["slew"]
    return found


def check_paths(path):
    """Interfaces and worst paths that the hand-off check wrote: {(name, direction): (patterns, {side: (port, text)})}."""
    interfaces = {}
    with open(path) as text:
        body = text.read()
    for name, direction, patterns in re.findall(r"^interface ([^\t]+)\t(\w+)\t(.*)$", body, re.M):
        interfaces[(name, direction)] = (patterns.split(), {})
    for name, direction, side, port, text in re.findall(r"^path ([^\t]+)\t(\w+)\t(\w+)\t(\S+)\n(.*?)^end path$",
                                                         body, re.M | re.S):
        interfaces[(name, direction)][1][side] = (port, text)
    if not interfaces:
        raise Failure(f"{path}: no interface")
    return interfaces


def signoff_slacks(path):
    """Sign-off's worst setup and hold slack of each interface, from the hand-off check's report."""
    found = {}
    with open(path) as text:
        lines = text.read().splitlines()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 10:
            raise Failure(f"{path}: cannot read '{line}'")
        found[(fields[0], fields[1])] = {"max": (fields[3], fields[4]), "min": (fields[7], fields[8])}
    return found


def load(path):
    with open(path) as text:
        values = set(re.findall(r"^set_load (\S+) ", text.read(), re.M))
    if len(values) != 1:
        raise Failure(f"{path}: {len(values)} port loads, one expected")
    return float(values.pop())


def matches(patterns, pin):
    return any(re.fullmatch(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]"), pin) for pattern in patterns)


def interface_rows(view, interfaces, signoff, port_load, corner):
    """Per interface: the budget inside the block, and the view's figure, implied slack and sign-off's slack."""
    rows = []
    insertion = {}
    for (name, direction), (patterns, paths) in interfaces.items():
        if direction not in ("in", "out") or "max" not in paths:
            continue
        pins = [pin for pin in view.pins if matches(patterns, pin)]
        if not pins:
            raise Failure(f"{corner}: the view has no pin of {name}")
        if "Path Group: path delay" in paths["max"][1]:
            continue
        entry = {"name": name, "direction": direction}
        for side in ("max", "min"):
            if side not in paths:
                entry[side] = None
                continue
            port, text = paths[side]
            around = environment(text, port, direction)
            clock = around["clock"]
            if direction == "in":
                kind = "setup_rising" if side == "max" else "hold_rising"
                setting = {"related_pin_transition": around["clock_slew"],
                           "constrained_pin_transition": around["data_slew"]}
                figures = [f for pin in pins for f in view.figures(pin, kind, clock, None, setting)]
                figure = max(figures) if figures else None
                outside = around["at_external"] + around["driver"]
                inside = around["edge"] + around["clock_driver"] + around["uncertainty"]
                implied = None if figure is None else (inside - outside - figure if side == "max"
                                                       else outside - inside - figure)
                insertion[(clock, side)] = (around["reference"] - around["launch_port"], around["launch_slew"])
            else:
                # A timer adds the pin's own capacitance, the block's wire to it, to the load outside.
                figures = []
                for pin in pins:
                    setting = {"input_net_transition": around["clock_slew"],
                               "total_output_net_capacitance": port_load + view.capacitance[pin]}
                    figures += (view.figures(pin, "rising_edge", clock, side == "min", setting)
                                or view.figures(pin, "rising_edge", clock, None, setting))
                figure = (max(figures) if side == "max" else min(figures)) if figures else None
                arrival = None if figure is None else around["clock_driver"] + figure
                implied = None if figure is None else (around["required"] - arrival if side == "max"
                                                       else arrival - around["required"])
            if side == "max":
                entry["budget"] = around["edge"] - around["external"] + around["uncertainty"]
            theirs, shift = signoff[(name, direction)][side]
            entry[side] = {"figure": figure, "implied": implied, "signoff": None if theirs == "-" else float(theirs),
                           "shift": 0.0 if shift == "-" else float(shift)}
        entry["wire"] = max(view.capacitance[pin] for pin in pins)
        rows.append(entry)
    return rows, insertion


def clock_tree(view, clock, kind, slew):
    """The view's earliest or latest clock arrival at a register."""
    if clock not in view.pins:
        raise Failure(f"the view has no clock pin {clock}")
    figures = view.figures(clock, kind, clock, None, {"input_net_transition": slew})
    if not figures:
        raise Failure(f"the view gives {clock} no {kind}")
    return min(figures) if kind.startswith("min") else max(figures)


def number(value):
    return "-" if value is None else f"{value:.1f}"


def list_table(title, header, body, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for corner in CORNERS:
        parser.add_argument(f"--lib-{corner}", required=True, help=f"Liberty view of the {corner} corner")
        parser.add_argument(f"--check-{corner}", required=True,
                            help=f"hand-off check of the functional mode at the {corner} corner (report; paths beside it)")
    parser.add_argument("--sdc", required=True, help="hand-off constraints of the functional mode")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest gap of view and sign-off, ps")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="rows, such as 'scan inputs', whose gap the page explains by the wire behind their pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", required=True, help="make target named in the page's first line")
    arguments = parser.parse_args()

    port_load = load(arguments.sdc)
    tables = []
    clocks = []
    faults = []
    allowed = {}
    for corner in CORNERS:
        view = View(getattr(arguments, f"lib_{corner}"))
        report = getattr(arguments, f"check_{corner}")
        interfaces = check_paths(re.sub(r"\.tsv$", ".paths", report))
        rows, insertion = interface_rows(view, interfaces, signoff_slacks(report), port_load, corner)
        body = []
        for entry in rows:
            cells = [f"{entry['name']} {'inputs' if entry['direction'] == 'in' else 'outputs'}", number(entry["budget"])]
            for side in ("max", "min"):
                figures = entry[side] or {"figure": None, "implied": None, "signoff": None}
                cells += [number(figures["figure"]), number(figures["implied"]), number(figures["signoff"])]
                if figures["implied"] is not None and figures["signoff"] is not None:
                    gap = figures["implied"] - figures["signoff"] - figures["shift"]
                    if abs(gap) > arguments.tolerance and cells[0] in arguments.allow:
                        widest = allowed.get(cells[0], [0.0])[0]
                        allowed[cells[0]] = [max(widest, abs(gap)), entry["wire"]]
                    elif abs(gap) > arguments.tolerance:
                        faults.append(f"{corner} {cells[0]} {'setup' if side == 'max' else 'hold'}: the view implies "
                                      f"{figures['implied']:.1f} ps, sign-off measured {figures['signoff']:.1f} ps")
                elif figures["signoff"] is not None:
                    faults.append(f"{corner} {cells[0]}: the view has no figure where sign-off has a slack")
            body.append(cells)
        tables.append(list_table(
            f"{corner.capitalize()} corner ({SIGNOFF_CORNERS[corner]}), ps",
            ["Interface", "Inside the budget", "Setup or latest output", "Slack from the view", "Sign-off's slack",
             "Hold or earliest output", "Slack from the view", "Sign-off's slack"],
            body, [22, 10, 10, 10, 10, 10, 10, 10]))
        cells = [corner]
        for clock in ("clk", "cfg_clk"):
            if (clock, "min") not in insertion or (clock, "max") not in insertion:
                raise Failure(f"{corner}: no input path of {clock} gives its insertion")
            early, early_slew = insertion[(clock, "min")]
            late, late_slew = insertion[(clock, "max")]
            earliest = clock_tree(view, clock, "min_clock_tree_path", early_slew)
            latest = clock_tree(view, clock, "max_clock_tree_path", late_slew)
            cells += [f"{(early + late) / 2:.1f} ({early:.1f} to {late:.1f})", f"{earliest:.1f} to {latest:.1f}"]
        clocks.append(cells)

    page = [f".. Generated by scripts/port_timing_table.py ({arguments.command}) from the Liberty views and the",
            "   hand-off constraints' check of the same layout. Do not edit.", ""]
    page += ["All figures are of the functional mode. The clock insertion below runs from the clock pin to the",
             "register that the port budgets count from, whose arrival is the mean of its clock's registers. It is",
             "given midway between its early and late arrival, which follow in parentheses. The view's clock tree",
             "figures are its earliest and latest register.", ""]
    page += list_table("Clock insertion, ps",
                       ["Corner", "clk reference register", "clk tree in the view",
                        "cfg_clk reference register", "cfg_clk tree in the view"],
                       clocks, [10, 15, 15, 15, 15])
    page += ["In each table below, a view's figure counts from the clock pin and is the worst over the interface's",
             "pins, at the transitions and the load that the constraints give that port. Inputs show their setup",
             "and hold times, and outputs their latest and earliest clock-to-output. The budget column is the",
             "period less the outside delay and the setup uncertainty. The slack from the view adds the port",
             "drivers and the reference register's arrival, as sign-off times them. Sign-off picks that register",
             "at each corner, and the constraints one for all corners, which moves its slack by up to 2 ps",
             f"(the comparison allows for that). Elsewhere the two agree within {arguments.tolerance:.0f} ps.",
             "The resets, which the constraints bound by a maximum delay, are left out.", ""]
    for table in tables:
        page += table
    for name, (gap, wire) in allowed.items():
        page += [f"For the {name} the view's slack is up to {gap:.1f} ps from sign-off's. Their pins carry up to",
                 f"{wire:.1f} fF of wire inside the block, and a view that ends at the pin can't share that wire's",
                 "resistance with the driver outside, so flat timing with the netlist and parasitics is the one to",
                 "trust there.", ""]
    with open(arguments.out, "w") as text:
        text.write("\n".join(page).rstrip("\n") + "\n")

    if faults:
        for fault in faults:
            print(f"port-timing-table: FAIL {fault}")
        raise Failure(f"{len(faults)} figures of the views are more than {arguments.tolerance} ps from sign-off's")
    print(f"port-timing-table: wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"port-timing-table: FAIL {error}")
        sys.exit(1)
