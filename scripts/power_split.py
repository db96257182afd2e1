#!/usr/bin/env python3
"""Split of the sign-off's workload power and of the placed cells by group, kind and unit."""

import argparse
import collections
import gzip
import json
import re
import sys
import tomllib

SUM_TOLERANCE = 0.005
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram_")
MASTER = re.compile(r"^(\w+?)(x\w+)?_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINVDC)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")

# Roles of the cells that the layout adds, by the names that the flow gives them
ROLES = [
    ("clock tree", re.compile(r"^(clkbuf_|sram_clock_buffer_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|remap)\d+$")),
    ("port buffers", re.compile(r"^((input|output)\d+|port_(branch|buffer)_\w+)$")),
    ("slew and load repair", re.compile(r"^(load_slew|wire)\d+$")),
    ("spare cells", re.compile(r"^spare_\d+_\d+_\w+$")),
    ("scan enable tree", re.compile(r"^scan_en_tree_")),
]
SYNTHESIZED = re.compile(r"^(_\d+_|clockgate\$_\d+|kalimba_lod_\d+|u_\w+\..*)$")


class Failure(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def read_liberty(paths):
    directions = collections.defaultdict(dict)
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in paths:
        cell = pin = None
        with open_text(path) as text:
            for line in text:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2).split("[")[0]
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}:\[\]]|\S)")


def tokens_of(statement, line):
    position = 0
    result = []
    while position < len(statement):
        match = TOKEN.match(statement, position)
        if not match:
            if statement[position:].strip() == "":
                break
            raise Failure(f"netlist line {line}: cannot read '{statement[position:position + 40]}'")
        result.append(match.group(1))
        position = match.end()
    return result


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open_text(path) as text:
        body = text.read()
    body = re.sub(r"//[^\n]*", "", body)
    if "/*" in body:
        raise Failure(f"{path}: block comments are not expected")
    instances = {}
    ports = {"input": set(), "output": set()}
    modules = 0
    line = 1
    for statement in body.split(";"):
        start_line = line + statement[: len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        words = tokens_of(statement, start_line)
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        head = words[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output"):
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    low, high = sorted(width)
                    ports[head].update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    ports[head].add(name)
            continue
        if head == "wire":
            continue
        if head in ("inout", "assign"):
            raise Failure(f"netlist line {start_line}: '{head}' is not expected in a flat netlist")
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise Failure(f"netlist line {start_line}: cannot read statement '{' '.join(words[:6])}'")
        master, name = words[0], bare(words[1])
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise Failure(f"netlist line {start_line}: cannot read connection of {name}")
            pin = words[position + 1]
            position += 3
            nets = []
            depth = 0
            while words[position] != ")" or depth:
                token = words[position]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token != ",":
                    nets.append(bare(token))
                position += 1
            position += 1
            pins[pin] = nets
        if name in instances:
            raise Failure(f"netlist line {start_line}: instance {name} appears twice")
        instances[name] = (master, pins)
    if modules != 1:
        raise Failure(f"{path}: expected one flat module, found {modules}")
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, ports


def read_power(path):
    rows = {}
    with open_text(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Failure(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power figure is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path} line {number}: total differs from the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path} line {number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as text:
        for number, line in enumerate(text, start=1):
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                rates[name] = float(match.group(2))
            elif line.startswith("set "):
                raise Failure(f"{path} line {number}: cannot read activity")
    if not rates:
        raise Failure(f"{path}: no activity")
    return rates


def check_sum(label, measured, expected):
    if expected is None:
        raise Failure(f"report has no figure for {label}")
    if expected == 0 or abs(measured - expected) / abs(expected) > SUM_TOLERANCE:
        raise Failure(f"{label}: table gives {measured:.3f}, report {expected:.3f} (beyond 0.5%)")
    return {"table": measured, "report": expected}


def function_of(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_decoder":
        inner = re.sub(r"\[\d+\]", "", parts[1])
        if inner in ("g_lane", "g_context", "u_pre"):
            return f"u_decoder.{inner}"
        return "u_decoder (other)"
    return parts[0]


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise Failure("register power fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [value - factor * lead for value, lead in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def analyse(arguments):
    directions = read_liberty(arguments.liberty)
    instances, ports = read_netlist(arguments.netlist)
    power = read_power(arguments.power)
    activity = read_activity(arguments.activity)
    with open_text(arguments.report) as text:
        figures = json.load(text).get("figures", {})
    try:
        with open(arguments.limits, "rb") as text:
            macro_mw = tomllib.load(text).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {arguments.limits}: {error}")

    # Netlist against the power table
    physical = {name for name, (master, _) in power.items() if PHYSICAL.match(master)}
    for name, (master, _) in instances.items():
        if name not in power:
            raise Failure(f"instance {name} of the netlist is not in the power table")
        if power[name][0] != master:
            raise Failure(f"instance {name}: netlist has {master}, power table {power[name][0]}")
        if master not in directions:
            raise Failure(f"no Liberty view of {master}")
    extra = set(power) - set(instances) - physical
    if extra:
        raise Failure(f"{len(extra)} power table instances are not in the netlist, e.g. {sorted(extra)[0]}")

    # Connectivity
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise Failure(f"{master} has no pin {pin} in its Liberty view")
            for net in nets:
                if direction == "output":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port in ports["input"]:
        driver[port] = ("<port>", port)

    def master_of(name):
        return instances[name][0]

    def kind_function(name):
        return function_of(master_of(name))

    def is_sequential(name):
        master = master_of(name)
        return bool(FLOP.match(function_of(master)) or CLOCK_GATE.match(function_of(master)) or MACRO.match(master))

    def outputs(name):
        master, pins = instances[name]
        return [net for pin, nets in pins.items() if directions[master][pin] == "output" for net in nets]

    def inputs(name):
        master, pins = instances[name]
        return [(pin, net) for pin, nets in pins.items() if directions[master][pin] != "output" for net in nets]

    # Clock network, from the clock ports through every cell up to clock pins
    clock_level = {}
    clock_ports = [port for port in ("clk", "cfg_clk") if port in ports["input"]]
    if not clock_ports:
        raise Failure("netlist has no clock port")
    frontier = [(port, 0) for port in clock_ports]
    clock_sinks = collections.defaultdict(list)
    while frontier:
        following = []
        for net, level in frontier:
            for name, pin in loads.get(net, []):
                function = kind_function(name)
                if FLOP.match(function) or MACRO.match(master_of(name)):
                    clock_sinks[net].append(name)
                    continue
                if CLOCK_GATE.match(function) and pin != "CLK":
                    continue
                if name in clock_level:
                    continue
                clock_level[name] = level + 1
                following.extend((out, level + 1) for out in outputs(name))
        frontier = following
    for name in clock_level:
        if not (ROLES[0][1].match(name) or CLOCK_GATE.match(kind_function(name))):
            raise Failure(f"clock path cell {name} ({master_of(name)}) is neither a tree buffer nor a clock gate")

    # Units of registers, clock gates and SRAMs by name, of clock cells by the registers they clock
    unit = {}
    for name in instances:
        if is_sequential(name) and unit_of(name):
            unit[name] = unit_of(name)
    sink_units = {}

    def clock_cell_units(name):
        if name in sink_units:
            return sink_units[name]
        counts = collections.Counter()
        for net in outputs(name):
            for sink in clock_sinks.get(net, []):
                counts[unit.get(sink, "unattributed")] += 1
            for load, pin in loads.get(net, []):
                if load in clock_level and clock_level[load] == clock_level[name] + 1:
                    counts.update(clock_cell_units(load))
        sink_units[name] = counts
        return counts

    sys.setrecursionlimit(10000)
    for name in sorted(clock_level, key=clock_level.get, reverse=True):
        counts = clock_cell_units(name)
        if not counts:
            unit[name] = "unattributed"
        elif len(counts) == 1:
            unit[name] = next(iter(counts))
        else:
            unit[name] = "clock tree, shared"

    # Other cells take the unit of the endpoints that their output cone reaches first, by majority
    def assign_by_cone():
        votes = collections.defaultdict(collections.Counter)
        for name in instances:
            if name in unit and is_sequential(name):
                for pin, net in inputs(name):
                    source = driver.get(net)
                    if source and source[0] != "<port>" and source[0] not in unit:
                        votes[source[0]][unit[name]] += 1
        while votes:
            settled = {}
            for name, counts in votes.items():
                top = max(counts.values())
                settled[name] = min(key for key, value in counts.items() if value == top)
            unit.update(settled)
            votes = collections.defaultdict(collections.Counter)
            for name, chosen in settled.items():
                for pin, net in inputs(name):
                    source = driver.get(net)
                    if source and source[0] != "<port>" and source[0] not in unit:
                        votes[source[0]][chosen] += 1

    def assign_by_fanin():
        votes = collections.defaultdict(collections.Counter)
        for name in list(unit):
            if is_sequential(name) and name not in clock_level:
                for net in outputs(name):
                    for load, pin in loads.get(net, []):
                        if load not in unit:
                            votes[load][unit[name]] += 1
        while votes:
            settled = {}
            for name, counts in votes.items():
                top = max(counts.values())
                settled[name] = min(key for key, value in counts.items() if value == top)
            unit.update(settled)
            votes = collections.defaultdict(collections.Counter)
            for name, chosen in settled.items():
                for net in outputs(name):
                    for load, pin in loads.get(net, []):
                        if load not in unit:
                            votes[load][chosen] += 1

    assign_by_cone()
    by_fanin = set(instances) - set(unit)
    assign_by_fanin()
    by_fanin &= set(unit)
    for name in instances:
        unit.setdefault(name, "unattributed")

    # Power groups
    flops = [name for name in instances if FLOP.match(kind_function(name))]
    fit_rows = collections.defaultdict(list)
    for name in flops:
        clock_rate = activity.get(f"{name}.CLK")
        output_pin = "QN" if "QN" in instances[name][1] else "Q"
        data_rate = activity.get(f"{name}.{output_pin}")
        input_rate = activity.get(f"{name}.D")
        if clock_rate is None or data_rate is None or input_rate is None:
            raise Failure(f"no activity for the pins of register {name}")
        fit_rows[master_of(name)].append((name, clock_rate, data_rate, input_rate, power[name][1][0]))
    clock_pin_w = {}
    fits = {}
    for master, rows in sorted(fit_rows.items(), key=lambda item: -len(item[1])):
        # Internal power = energy per clock edge * clock rate + per output edge * output rate + per input edge * D rate
        # Few registers of a size do not separate the three rates, so they take the x1 fit of their flavor
        if len(rows) < 1000:
            flavor = master.rsplit("_", 1)[-1]
            master_fit = fits.get(f"SDFHx1_ASAP7_75t_{flavor}", fits.get("SDFHx1_ASAP7_75t_R"))
        else:
            matrix = [[sum(row[a] * row[b] for row in rows) for b in (1, 2, 3)] for a in (1, 2, 3)]
            vector = [sum(row[a] * row[4] for row in rows) for a in (1, 2, 3)]
            master_fit = solve(matrix, vector)
            mean = sum(row[4] for row in rows) / len(rows)
            residual = sum((row[4] - sum(c * row[i] for c, i in zip(master_fit, (1, 2, 3)))) ** 2 for row in rows)
            spread = sum((row[4] - mean) ** 2 for row in rows)
            fits[master] = master_fit
            fits[master + ":r2"] = 1 - residual / spread if spread else 1.0
        fits.setdefault(master, master_fit)
        for row in rows:
            clock_pin_w[row[0]] = min(row[4], master_fit[0] * row[1]) if master_fit else 0.0
    if "SDFHx1_ASAP7_75t_R" not in fits:
        raise Failure("too few SDFHx1 registers to fit the clock-pin energy")

    behind_flop = set()
    for name in instances:
        if INVERTER.match(kind_function(name)):
            source = driver.get(inputs(name)[0][1])
            if source and source[0] != "<port>" and FLOP.match(kind_function(source[0])):
                behind_flop.add(name)

    def role(name):
        for label, pattern in ROLES:
            if pattern.match(name):
                return label
        return None

    def power_group(name):
        master = master_of(name)
        function = function_of(master)
        if MACRO.match(master):
            return "SRAMs"
        if name in clock_level:
            return "clock tree buffers" if not CLOCK_GATE.match(function) else "clock gates"
        if FLOP.match(function):
            return "registers"
        if role(name) == "spare cells":
            return "spare cells"
        if TIE.match(function):
            return "tie cells"
        label = role(name)
        if label:
            return label
        if not SYNTHESIZED.match(name):
            raise Failure(f"instance {name} ({master}) has no known role")
        if name in behind_flop:
            return "inverters behind register outputs"
        return "combinational logic"

    group_order = ["SRAMs", "SRAMs, the specification's figure", "clock tree buffers", "clock gates", "register clock pins", "register data and state",
                   "combinational logic", "inverters behind register outputs", "hold buffers", "setup repair",
                   "port buffers", "slew and load repair", "scan enable tree", "tie cells", "spare cells"]
    groups = {label: [0, 0.0, 0.0, 0.0] for label in group_order}
    unit_power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    group_of = {}
    for name in instances:
        internal, switching, leakage, total = power[name][1]
        label = power_group(name)
        group_of[name] = label
        if label == "registers":
            clock = clock_pin_w[name]
            groups["register clock pins"][0] += 1
            groups["register clock pins"][1] += clock
            groups["register data and state"][0] += 1
            groups["register data and state"][1] += internal - clock
            groups["register data and state"][2] += switching
            groups["register data and state"][3] += leakage
        else:
            groups[label][0] += 1
            groups[label][1] += internal
            groups[label][2] += switching
            groups[label][3] += leakage
        if label == "SRAMs":
            groups["SRAMs, the specification's figure"][0] += 1
            groups["SRAMs, the specification's figure"][1] += macro_mw.get(master_of(name), 0.0) * 1e-3
        else:
            row = unit_power[unit[name]]
            row[0] += 1
            row[1] += total
            row[2] += leakage
            if label in ("clock tree buffers", "clock gates"):
                row[3] += total
                counts = sink_units[name]
                for share_unit, count in counts.items():
                    unit_power[share_unit][5] += total * count / sum(counts.values())
            if label == "registers":
                row[4] += clock_pin_w[name]

    # Sum checks against the report
    # The sign-off adds the specification's figure of each SRAM to its Liberty power
    specified_w = groups["SRAMs, the specification's figure"][1]
    table_w = sum(values[3] for _, values in power.values())
    total_w = table_w + specified_w
    macro_w = sum(power[name][1][3] for name in instances if MACRO.match(master_of(name))) + specified_w
    clock_w = sum(power[name][1][3] for name in clock_level)
    register_w = sum(power[name][1][3] for name in flops)
    checks = {
        "power_mw": check_sum("power_mw", total_w * 1e3, figures.get("power_mw")),
        "macro_power_mw": check_sum("macro_power_mw", macro_w * 1e3, figures.get("macro_power_mw")),
        "clock_power_mw": check_sum("clock_power_mw", clock_w * 1e3, figures.get("clock_power_mw")),
        "sequential_power_mw": check_sum("sequential_power_mw", register_w * 1e3, figures.get("sequential_power_mw")),
        "internal_power_mw": check_sum("internal_power_mw", sum(v[0] for _, v in power.values()) * 1e3,
                                       figures.get("internal_power_mw")),
        "switching_power_mw": check_sum("switching_power_mw", sum(v[1] for _, v in power.values()) * 1e3,
                                        figures.get("switching_power_mw")),
        "leakage_power_mw": check_sum("leakage_power_mw", sum(v[2] for _, v in power.values()) * 1e3,
                                      figures.get("leakage_power_mw")),
    }
    group_total = sum(row[1] + row[2] + row[3] for row in groups.values())
    if abs(group_total - total_w) > 1e-9 + 1e-6 * total_w:
        raise Failure("power groups do not add up to the table's total")

    # Cells by kind
    def cell_kind(name):
        label = group_of[name]
        function = kind_function(name)
        if label == "registers":
            return "flip-flops"
        if label == "clock gates":
            return "clock gates"
        if label == "clock tree buffers":
            return "clock tree buffers and inverters"
        if label == "tie cells":
            return "tie cells"
        if label == "spare cells":
            return "spare cells"
        if label == "setup repair":
            if BUFFER.match(function):
                return "setup repair buffers"
            if INVERTER.match(function):
                return "setup repair inverters"
            return "setup repair, remapped logic"
        if label in ("hold buffers", "port buffers", "slew and load repair", "scan enable tree"):
            if not BUFFER.match(function):
                raise Failure(f"{name} ({master_of(name)}) is named as a buffer but is not one")
            return {"hold buffers": "hold buffers", "port buffers": "port buffers",
                    "slew and load repair": "slew and load repair buffers",
                    "scan enable tree": "scan enable tree buffers"}[label]
        if INVERTER.match(function):
            return "inverters behind register outputs" if name in behind_flop else "other inverters"
        if BUFFER.match(function):
            return "other buffers"
        return "other logic"

    kind_order = ["flip-flops", "clock gates", "inverters behind register outputs", "other inverters",
                  "other buffers", "clock tree buffers and inverters", "hold buffers", "setup repair buffers",
                  "setup repair inverters", "setup repair, remapped logic", "port buffers",
                  "slew and load repair buffers", "scan enable tree buffers", "other logic", "tie cells", "spare cells"]
    kinds = collections.Counter()
    kinds_by_unit = collections.defaultdict(collections.Counter)
    standard = [name for name in instances if not MACRO.match(master_of(name))]
    for name in standard:
        kind = cell_kind(name)
        kinds[kind] += 1
        kinds_by_unit[unit[name]][kind] += 1
    placed = figures.get("placed_cells")
    if placed is None or len(standard) != int(placed):
        raise Failure(f"{len(standard)} standard cells counted, report's placed_cells is {placed}")

    # Inverters behind registers, and what they drive through buffers
    def final_loads(net, seen=None):
        found = []
        for load, pin in loads.get(net, []):
            if BUFFER.match(kind_function(load)):
                for out in outputs(load):
                    found.extend(final_loads(out))
            else:
                found.append((load, pin))
        if net in ports["output"]:
            found.append(("<port>", net))
        return found

    def endpoint_kind(load, pin):
        if load == "<port>":
            return "port"
        function = kind_function(load)
        if MACRO.match(master_of(load)):
            return "SRAM"
        if FLOP.match(function):
            return {"D": "D", "SI": "SI"}.get(pin, "other")
        return "other"

    behind_only = collections.Counter()
    for name in behind_flop:
        reached = {endpoint_kind(load, pin) for load, pin in final_loads(outputs(name)[0])}
        if reached and reached <= {"D", "port", "SRAM"}:
            behind_only["register D, port or SRAM only"] += 1
        elif reached and reached <= {"D", "SI", "port", "SRAM"}:
            behind_only["with scan inputs, no logic"] += 1
        else:
            behind_only["logic among its loads"] += 1

    # Multiplexers ahead of registers
    muxes = collections.Counter()
    tied_total = 0
    for name in instances:
        if function_of(master_of(name)) != "AO32":
            continue
        nets = [net for pin, net in inputs(name)]
        if len(set(nets)) == len(nets):
            continue
        tied_total += 1
        reached = final_loads(outputs(name)[0])
        flops_reached = [load for load, pin in reached if endpoint_kind(load, pin) == "D"]
        if flops_reached:
            muxes[unit[flops_reached[0]]] += 1

    # Hold buffers by what their chain feeds
    hold_feeds = collections.Counter()
    hold_sram_pins = collections.Counter()
    for name in instances:
        if role(name) != "hold buffers":
            continue
        reached = final_loads(outputs(name)[0])
        sorts = {endpoint_kind(load, pin) for load, pin in reached}
        sort = sorts.pop() if len(sorts) == 1 else "several"
        label = {"SI": "scan inputs (SI)", "SRAM": "SRAM pins", "D": "register data inputs (D)",
                 "several": "loads of several kinds"}.get(sort, "logic or other pins")
        hold_feeds[label] += 1
        if sort == "SRAM":
            for load, pin in reached:
                hold_sram_pins[pin] += 1

    # Clock tree power by level
    levels = collections.defaultdict(lambda: [0, 0.0])
    for name, level in clock_level.items():
        key = "clock gates" if CLOCK_GATE.match(kind_function(name)) else f"level {level}"
        levels[key][0] += 1
        levels[key][1] += power[name][1][3]

    return {
        "checks": checks,
        "groups": {label: {"cells": row[0], "internal_mw": row[1] * 1e3, "switching_mw": row[2] * 1e3,
                           "leakage_mw": row[3] * 1e3, "total_mw": (row[1] + row[2] + row[3]) * 1e3}
                   for label, row in groups.items()},
        "register_fit_fj": {master: ([value * 1e15 for value in fit] if isinstance(fit, list) else fit)
                            for master, fit in fits.items()},
        "units": {name: {"cells": row[0], "total_mw": row[1] * 1e3, "leakage_mw": row[2] * 1e3,
                         "clock_network_mw": row[3] * 1e3, "register_clock_pins_mw": row[4] * 1e3,
                         "clock_network_by_sinks_mw": row[5] * 1e3}
                  for name, row in sorted(unit_power.items())},
        "by_fanin": len(by_fanin),
        "kinds": {kind: kinds[kind] for kind in kind_order},
        "kinds_by_unit": {name: dict(counts) for name, counts in sorted(kinds_by_unit.items())},
        "standard_cells": len(standard),
        "standard_cells_without_spares": len(standard) - kinds["spare cells"],
        "physical_cells": len(physical),
        "macros": sum(1 for name in instances if MACRO.match(master_of(name))),
        "inverters_behind_registers": len(behind_flop),
        "inverters_behind_registers_drive": dict(behind_only),
        "multiplexers_ahead_of_registers": dict(sorted(muxes.items())),
        "multiplexers_tied_total": tied_total,
        "hold_buffers_feed": dict(hold_feeds),
        "hold_buffers_sram_pins": dict(hold_sram_pins),
        "clock_levels": {key: {"cells": row[0], "total_mw": row[1] * 1e3}
                         for key, row in sorted(levels.items(), key=lambda item: (len(item[0]), item[0]))},
    }


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def write_rst(summary, path):
    total = summary["checks"]["power_mw"]["table"]
    rows = []
    for label, row in summary["groups"].items():
        rows.append([label, f"{row['cells']:,}", f"{row['internal_mw']:.2f}", f"{row['switching_mw']:.2f}",
                     f"{row['leakage_mw']:.3f}", f"{row['total_mw']:.2f}", f"{100 * row['total_mw'] / total:.1f}"])
    rows.append(["total", f"{summary['standard_cells'] + summary['macros']:,}",
                 f"{sum(r['internal_mw'] for r in summary['groups'].values()):.2f}",
                 f"{sum(r['switching_mw'] for r in summary['groups'].values()):.2f}",
                 f"{sum(r['leakage_mw'] for r in summary['groups'].values()):.3f}", f"{total:.2f}", "100.0"])
    parts = ["Power by group\n", table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                                       "Total (mW)", "Share (%)"], rows)]

    rows = []
    for name, row in sorted(summary["units"].items(), key=lambda item: -item[1]["total_mw"]):
        rows.append([name, f"{row['cells']:,}", f"{row['total_mw']:.2f}", f"{row['clock_network_mw']:.2f}",
                     f"{row['clock_network_by_sinks_mw']:.2f}", f"{row['register_clock_pins_mw']:.2f}",
                     f"{row['leakage_mw']:.3f}"])
    parts += ["\nStandard-cell power by unit\n", table(["Unit", "Cells", "Total (mW)", "Clock tree and gates (mW)",
                                                          "Clock tree and gates by sinks (mW)",
                                                          "Register clock pins (mW)", "Leakage (mW)"], rows)]

    units = sorted(summary["kinds_by_unit"], key=lambda name: -sum(summary["kinds_by_unit"][name].values()))
    rows = [[kind, f"{count:,}"] for kind, count in summary["kinds"].items()]
    rows.append(["total", f"{summary['standard_cells']:,}"])
    parts += ["\nPlaced cells by kind\n", table(["Kind", "Cells"], rows)]

    short = {"flip-flops": "flip-flops", "clock gates": "clock gates",
             "inverters behind register outputs": "inverters behind flops"}
    rows = []
    for name in units:
        counts = summary["kinds_by_unit"][name]
        repair = sum(counts.get(k, 0) for k in ("setup repair buffers", "setup repair inverters",
                                                 "setup repair, remapped logic"))
        rows.append([name, f"{counts.get('flip-flops', 0):,}", f"{counts.get('clock gates', 0):,}",
                     f"{counts.get('inverters behind register outputs', 0):,}",
                     f"{counts.get('clock tree buffers and inverters', 0):,}", f"{counts.get('hold buffers', 0):,}",
                     f"{repair:,}", f"{summary['multiplexers_ahead_of_registers'].get(name, 0):,}",
                     f"{sum(counts.values()):,}"])
    parts += ["\nPlaced cells by unit\n", table(["Unit", "Flip-flops", "Clock gates", "Inverters behind flops",
                                                  "Clock tree", "Hold buffers", "Setup repair",
                                                  "Multiplexers ahead of flops", "All cells"], rows)]

    rows = [[label, f"{count:,}"] for label, count in sorted(summary["hold_buffers_feed"].items(), key=lambda i: -i[1])]
    parts += ["\nHold buffers by what they feed\n", table(["Feeds", "Hold buffers"], rows)]

    rows = [[key, f"{row['cells']:,}", f"{row['total_mw']:.2f}"] for key, row in summary["clock_levels"].items()]
    parts += ["\nClock network by level from the clock ports\n", table(["Level", "Cells", "Total (mW)"], rows)]
    with open(path, "w") as out:
        out.write("\n".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--activity", required=True, help="sign-off's pin activity annotation")
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--limits", required=True, help="limits file with the SRAMs' power figures")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty views of every master")
    parser.add_argument("--json", required=True, help="summary to write")
    parser.add_argument("--rst", required=True, help="tables to write")
    arguments = parser.parse_args()
    try:
        summary = analyse(arguments)
    except Failure as failure:
        print(f"power-split: FAIL {failure}", file=sys.stderr)
        return 1
    with open(arguments.json, "w") as out:
        json.dump(summary, out, indent=1)
    write_rst(summary, arguments.rst)
    print(f"power-split: {summary['standard_cells']} standard cells ({summary['standard_cells_without_spares']} without "
          f"spare cells), "
          f"{summary['checks']['power_mw']['table']:.2f} mW, sums agree with the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
