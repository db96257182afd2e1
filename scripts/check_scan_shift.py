#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of the final netlist in the simulator."""

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 32
CLOCK_OF_CHAIN = ["clk"] * 31 + ["cfg_clk"]
FLAVORS = ("L", "R", "SL")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
RESET_FLOP = re.compile(r"^DFFASRHQNx")
FLOP = re.compile(r"^(DFF|SDF)")


class Failure(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}  # bit name: direction
        self.instances = {}  # name: (master, {pin: net})
        self.loads = {}  # net: [(instance, pin)]
        self.driver = {}  # net: (instance, pin), or ("PORT", bit)


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def bits(range_text, name):
    if not range_text:
        return [name]
    high, low = (int(value) for value in re.findall(r"-?\d+", range_text))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def statements(text):
    """Statements of the netlist, with escaped names kept whole (they may hold any character)."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current = []
    for piece in re.finditer(r"\\\S+\s|;|[^;\\]+", text):
        token = piece.group(0)
        if token == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(token)
    rest = "".join(current).strip()
    if rest:
        yield rest


def read_output_pins(lefs):
    outputs = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path, outputs):
    netlist = Netlist()
    with open(path) as text:
        body = text.read()
    assigns = 0
    for statement in statements(body):
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            if netlist.module:
                raise Failure(f"{path}: more than one module; a flat netlist is expected")
            netlist.module = plain_name(re.match(r"module\s+(\S+?)\s*(\(|$)", statement).group(1))
            continue
        if keyword == "endmodule":
            rest = statement[len("endmodule"):].strip()
            if rest:
                raise Failure(f"{path}: cannot read '{rest[:60]}' after endmodule")
            continue
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[[^\]]+\])?\s*(.+)$", statement, re.S)
            for name in match.group(3).split(","):
                for bit in bits(match.group(2), plain_name(name)):
                    if keyword in ("input", "output", "inout"):
                        netlist.ports[bit] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match or "{" in statement:
                raise Failure(f"{path}: cannot read '{statement[:80]}'")
            assigns += 1
            name = f"assign_{assigns}"
            netlist.instances[name] = ("ASSIGN", {"A": plain_name(match.group(2)), "Y": plain_name(match.group(1))})
            continue
        match = re.match(r"(\\\S+\s|\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot read '{statement[:80]}'")
        master = plain_name(match.group(1))
        name = plain_name(match.group(2))
        connections = {}
        body_text = match.group(3).strip()
        if body_text:
            connection = r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)\s*(?:,|$)"
            found = re.findall(connection, body_text, re.S)
            if re.sub(connection, "", body_text, flags=re.S).strip():
                raise Failure(f"{path}: cannot read the connections of {name}")
            for pin, net in found:
                if net:
                    connections[pin] = plain_name(net)
        netlist.instances[name] = (master, connections)
    if not netlist.module:
        raise Failure(f"{path}: no module found")

    for bit, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[bit] = ("PORT", bit)
    for name, (master, connections) in netlist.instances.items():
        if master == "ASSIGN":
            out_pins = {"Y"}
        elif master in outputs:
            out_pins = outputs[master]
        else:
            raise Failure(f"{name}: no LEF view of {master}")
        for pin, net in connections.items():
            if re.match(r"\d+'[bB]", net):
                continue
            if pin in out_pins:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    return netlist


def clock_of(netlist, instance):
    net = netlist.instances[instance][1].get("CLK")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        source, pin = driver
        if source == "PORT":
            return pin
        master = netlist.instances[source][0]
        if master.startswith("ICG"):
            net = netlist.instances[source][1].get("CLK")
        elif BUFFER.match(master) or INVERTER.match(master) or master == "ASSIGN":
            net = netlist.instances[source][1].get("A")
        else:
            return None
    return None


def fanout(netlist, net):
    """Loads behind a net through buffers and inverters, as (instance, pin, inverted), and output ports reached."""
    loads = []
    ports = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.ports.get(current) == "output":
            ports.append((current, inverted))
        for instance, pin in netlist.loads.get(current, []):
            master, connections = netlist.instances[instance]
            if master == "ASSIGN" or (BUFFER.match(master) and pin == "A"):
                frontier.append((connections.get("Y"), inverted))
            elif INVERTER.match(master) and pin == "A":
                frontier.append((connections.get("Y"), inverted ^ 1))
            else:
                loads.append((instance, pin, inverted))
    return loads, ports


def scan_entries(netlist, net):
    """Scan inputs, lockup latches and scan outputs reached from a register's output, with polarity."""
    loads, ports = fanout(netlist, net)
    found = [("PORT", port, inverted) for port, inverted in ports if port.startswith("scan_out[")]
    for instance, pin, inverted in loads:
        master = netlist.instances[instance][0]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((instance, "flop", inverted))
        elif instance.endswith("_scan_mux") and pin == "A2":
            found.append((instance, "mux", inverted))
        elif LATCH.match(master) and pin == "D":
            found.append((instance, "lockup", inverted))
    return found


def trace_chains(netlist):
    chains = []
    problems = []
    registers = {name for name, (master, _) in netlist.instances.items() if FLOP.match(master)}
    placed = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if netlist.ports.get(net) != "input":
            raise Failure(f"the netlist has no input scan_in[{chain}]")
        members = []
        inversions = 0
        lockups = 0
        end = f"scan_out[{chain}]"
        while True:
            entries = scan_entries(netlist, net)
            if len(entries) != 1:
                names = ", ".join(f"{entry[0]}" for entry in entries[:4]) or "nothing"
                problems.append(f"chain {chain} after {len(members)} registers reaches {names}")
                members = None
                break
            target, kind, inverted = entries[0]
            inversions += inverted
            if target == "PORT":
                if kind != end:
                    problems.append(f"chain {chain} ends at {kind}")
                    members = None
                break
            master, connections = netlist.instances[target]
            if kind == "lockup":
                lockups += 1
                net = connections.get("Q")
                continue
            if kind == "mux":
                if from_scan_en(netlist, connections.get("A1")) != 0:
                    problems.append(f"{target} is not selected by scan_en on A1")
                flops = [(load, pin, inverted) for load, pin, inverted in fanout(netlist, connections.get("Y"))[0]
                         if RESET_FLOP.match(netlist.instances[load][0]) and pin == "D"]
                if len(flops) != 1:
                    problems.append(f"{target} drives no register with a reset")
                    members = None
                    break
                target = flops[0][0]
                inversions += flops[0][2]
                connections = netlist.instances[target][1]
            if target in placed:
                problems.append(f"{target} sits in chains {placed[target]} and {chain}")
                members = None
                break
            placed[target] = chain
            members.append(target)
            inversions += 1
            net = connections.get("QN")
            if net is None:
                problems.append(f"{target} has no QN net")
                members = None
                break
            if len(members) > len(registers):
                raise Failure(f"chain {chain} loops")
        if members is None:
            chains.append(None)
            continue
        clocks = {clock_of(netlist, member) for member in members}
        if clocks != {CLOCK_OF_CHAIN[chain]}:
            problems.append(f"chain {chain} holds registers of {sorted(str(clock) for clock in clocks)}")
        chains.append({"members": members, "invert": inversions % 2, "lockups": lockups})
    missing = registers - set(placed)
    if missing:
        problems.append(f"{len(missing)} registers on no chain, such as {sorted(missing)[0]}")
    return chains, problems


def from_scan_en(netlist, net):
    """Number of inversions between the scan_en port and a net, or None where the net has another source."""
    inverted = 0
    for _ in range(32):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        source, pin = driver
        if source == "PORT":
            return inverted % 2 if pin == "scan_en" else None
        master, connections = netlist.instances[source]
        if INVERTER.match(master):
            inverted += 1
        elif not (BUFFER.match(master) or master == "ASSIGN"):
            return None
        net = connections.get("A")
    return None


def write_cell_models(masters, kit_dir, path):
    """Models of every cell the netlist uses, made from the kit's RVT models at run time.

    The kit ships Verilog for the RVT flavor only, and LVT and SLVT cells share its function, so each model is
    copied under the other flavors' names. The primitives that every file repeats are written once.
    """
    modules = {}
    primitives = {}
    for name in KIT_MODELS:
        with open(os.path.join(kit_dir, name)) as text:
            source = text.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    needed = sorted({master for master in masters
                     if master.endswith(tuple(f"_ASAP7_75t_{flavor}" for flavor in FLAVORS))})
    lines = ["`timescale 1ns/1ps", ""]
    lines += list(primitives.values())
    missing = []
    for master in needed:
        base, flavor = re.match(r"(\w+)_ASAP7_75t_(L|R|SL)$", master).groups()
        if PHYSICAL.match(base):
            lines.append(f"module {master};\nendmodule")
            continue
        if base not in modules:
            missing.append(master)
            continue
        model = re.sub(r"^module\s+\w+_ASAP7_75t_R\b", f"module {master}", modules[base], flags=re.M)
        lines += ["`celldefine", model, "`endcelldefine"]
    if missing:
        raise Failure(f"the kit has no model of {', '.join(missing[:4])}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(needed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs, for pin directions")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM simulation models")
    parser.add_argument("--bench", required=True, help="scan shift testbench")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line; {files} stands for the argument file and {work} for the folder")
    parser.add_argument("--pattern", type=int, default=200, help="pattern bits seen at each scan output")
    args = parser.parse_args()

    start = time.time()
    try:
        for path in [args.netlist, args.bench, args.kit_models] + args.lef + args.models:
            if not os.path.exists(path):
                raise Failure(f"missing input {path}")
        outputs = read_output_pins(args.lef)
        netlist = read_netlist(args.netlist, outputs)
        chains, problems = trace_chains(netlist)
        if problems:
            print("\n".join(f"FAIL  {problem}" for problem in problems[:20]))
            raise Failure(f"{len(problems)} faults in the chains' structure")
        lockups = sum(chain["lockups"] for chain in chains)
        lengths = [len(chain["members"]) for chain in chains]
        print(f"scan chains: 32 traced from scan_in to scan_out, clk chains of {min(lengths[:31])} to "
              f"{max(lengths[:31])} registers, cfg_clk chain of {lengths[31]}, {lockups} lockup latches, "
              f"{sum(lengths)} registers in all")

        os.makedirs(args.work, exist_ok=True)
        expected = os.path.join(args.work, "chains.txt")
        with open(expected, "w") as out:
            for chain in chains:
                out.write(f"{len(chain['members'])} {chain['invert']}\n")
        cells = os.path.join(args.work, "cells.v")
        count = write_cell_models([master for master, _ in netlist.instances.values()], args.kit_models, cells)
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as out:
            for path in [cells] + args.models + [args.netlist, args.bench]:
                out.write(os.path.abspath(path) + "\n")
            out.write(f"+chains={os.path.abspath(expected)}\n+pattern={args.pattern}\n")
        print(f"models of {count} cell types in {cells}")

        command = args.simulate.format(files=os.path.abspath(files), work=os.path.abspath(args.work))
        log_path = os.path.join(args.work, "simulation.log")
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            text = log.read()
        results = re.findall(r"^CHAIN (\d+) length (\d+) first_known (-?\d+) invert (\d) mismatches (\d+) "
                             r"unknown (\d+) (PASS|FAIL)$", text, re.M)
        for line in re.findall(r"^CHAIN .*$", text, re.M):
            if line.endswith("FAIL"):
                print(line)
        passed = [result for result in results if result[6] == "PASS"]
        verdict = re.search(r"^SCAN (PASS|FAIL)$", text, re.M)
        if status != 0 or not verdict or verdict.group(1) != "PASS" or len(results) != CHAINS \
                or len(passed) != CHAINS:
            tail = "\n".join(text.strip().splitlines()[-12:])
            raise Failure(f"simulation: exit {status}, {len(passed)} of {CHAINS} chains passed; "
                          f"log {log_path}\n{tail}")
        for chain, result in enumerate(results):
            if int(result[0]) != chain or int(result[1]) != lengths[chain]:
                raise Failure(f"simulation reports chain {result[0]} of length {result[1]}, netlist {lengths[chain]}")
        print(f"check-scan-shift: all 32 chains shifted {args.pattern} pattern bits with the traced length and "
              f"polarity, no unknown ({time.time() - start:.0f} s)")
    except Failure as failure:
        print(f"check-scan-shift: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
