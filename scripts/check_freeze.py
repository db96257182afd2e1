#!/usr/bin/env python3
"""Simulate the block under random intersection stalls and check the freeze register by register."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import FLOP, Failure, clock_of, read_netlist, read_output_pins, write_cell_models  # noqa: E402

# Registers that the specification puts outside the freeze, by source name. Everything else on clk must hold in
# a frozen cycle. Each class gives the document and section that places it outside.
OUTSIDE = [
    ("freeze register",
     r"u_packer\.(g_freeze\[\d+\]\.copy|freeze_1[234]|pipe_freeze)",
     "the freeze register itself and its copies, loaded from the skid's next state at every edge "
     "(plan, Freeze; control path, Packer)"),
    ("output register and skid",
     r"u_packer\.(isect_valid|g_output_beat\[\d+\]\.part\[\d+\]|skid_(beat|count|read|write)\b.*)",
     "handshake registers of the intersection link (plan, Freeze)"),
    ("hit link skid",
     r"u_hit_port\..*",
     "the hit link's two-entry skid, with the settings copied in beside each record and the invalidation "
     "token that joins the hit order there (plan, Freeze and Register port)"),
    ("L1 request register and queue",
     r"u_l1_port\.(l1_req_(valid|addr|id)|queue_(addr|id|count|read|write)|request_taken|id_(depth|edges))\b.*"
     r"|u_tags\.(request_(valid|addr|id|depth|edges)|requests_open)\b.*",
     "the L1 request register, the request queue ahead of it with the depth and edges kept per id, which are "
     "written from the same request, and the tag stage's request register and credit count, which follow "
     "l1_req_ready (plan, Freeze; control path, Tag stage and L1 port)"),
    ("L1 return skid",
     r"u_l1_port\.(l1_rsp_ready|skid_(data|id|last|count|read|write))\b.*",
     "handshake registers of the L1 return (plan, Freeze; control path, L1 port)"),
    ("SRAM read captures",
     r"u_cache\.(capture_count|head_side|tail_side|g_bank\[\d+\]\.g_copy\[\d+\]\.held"
     r"|g_bank\[\d+\]\.u_bank\.capture_(head|tail)|read_issued|issued_read|issued_side)\b.*"
     r"|u_staging\.(read_pending|capture_(data|count|read|write))\b.*",
     "the two-entry captures behind every SRAM read port and the flag of the read in the SRAM that feeds them, "
     "which take the read that returns in the first frozen cycle (plan, Cache; control path, Cache and Staging)"),
    ("register port",
     r"u_regs\..*",
     "the register port and its handshake into clk (plan, Freeze)"),
    ("invalidation report",
     r"u_tags\.inv_apply\b.*",
     "the tag stage's one-cycle report of an applied invalidation to the register port, loaded at every edge, "
     "since a report held through a freeze would be taken twice (plan, Freeze; control path, Tag stage)"),
    ("pass-through",
     r"u_node_pipe\..*",
     "the pass-through, which always takes exactly two cycles (plan, Freeze and Pass-through)"),
]

# Probes of the packer that define the frozen cycles, and the freeze copies checked against them
PROBES = {
    "s14_valid": ["u_packer.s14_valid"],
    "skid_count": ["u_packer.skid_count[0]", "u_packer.skid_count[1]"],
    "freeze": [f"u_packer.g_freeze[{region}].copy" for region in range(8)]
    + ["u_packer.freeze_12", "u_packer.freeze_13", "u_packer.freeze_14", "u_packer.pipe_freeze"],
}
SRAMS = [f"u_cache.g_bank[{bank}].u_bank.u_sram.u_macro" for bank in range(8)] \
    + [f"u_staging.g_bank[{bank}].u_sram.u_macro" for bank in range(8)]

# Small patches for the runs on a bad input, each applied to a copy of the RTL
PATCHES = {
    "late-freeze": ("kl_packer.sv", [
        ("  for (genvar region = 0; region < 8; region++) begin : g_freeze\n",
         "  logic freeze_late;\n\n  always_ff @(posedge clk) begin\n    freeze_late <= freeze_next;\n  end\n\n"
         "  for (genvar region = 0; region < 8; region++) begin : g_freeze\n"),
        ("      copy <= freeze_next;\n", "      copy <= freeze_late;\n"),
    ]),
    "footprint-index": ("kl_footprint.sv", [
        ("      end else if (biased_depth[natural] > 5'sd5) begin\n",
         "      end else if (biased_depth[natural] > 5'sd6) begin\n"),
    ]),
    "predecode-index": ("kl_dec_pre.sv", [
        ("  assign step_context = thread_busy[parity] ? thread_context[parity] : claim_index;\n",
         "  assign step_context = thread_busy[parity] ? thread_context[parity] : claim_index + 1'b1;\n"),
    ]),
}

RESULT = re.compile(r"^FREEZECHECK (PASS|FAIL)$", re.M)


def escaped(name):
    """Verilog reference to a netlist name below the testbench's instance."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def rtl_reference(source):
    return "dut." + source


def outside_class(source):
    for index, (_, pattern, _) in enumerate(OUTSIDE):
        if re.fullmatch(pattern, source):
            return index
    return None


def apply_patch(name, rtl, work):
    """Copy the RTL into the run folder and apply one named patch there; returns the copied file list."""
    target, edits = PATCHES[name]
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    copied = []
    for path in rtl:
        destination = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, destination)
        copied.append(destination)
    path = os.path.join(folder, target)
    if not os.path.exists(path):
        raise Failure(f"patch {name}: {target} is not among the RTL files")
    with open(path) as source:
        text = source.read()
    for old, new in edits:
        if text.count(old) != 1:
            raise Failure(f"patch {name}: the line to change in {target} is not there exactly once")
        text = text.replace(old, new)
    with open(path, "w") as out:
        out.write(text)
    print(f"patch {name} applied to a copy of {target} in {folder}")
    return copied


def netlist_probes(netlist):
    """Clock-domain flops by source name, with the net on their QN pin."""
    flops = {}
    for name, (master, connections) in netlist.instances.items():
        if not FLOP.match(master) or master.startswith("ICG"):
            continue
        clock = clock_of(netlist, name)
        if clock is None:
            raise Failure(f"cannot trace the clock of {name}")
        net = connections.get("QN")
        if net is None:
            raise Failure(f"{name} has no QN net")
        # A second flop of the same source name keeps its instance name, which matches no class outside
        source = name.rsplit("$", 1)[0] if "$" in name else name
        if source in flops:
            source = name
        flops[source] = (name, clock, net)
    return flops


def write_probes(path, held, outside, probes, srams, rtl):
    """Include file of the testbench: the state of every checked flop and the packer's probes."""
    lines = [f"localparam bit Netlist = 1'b{0 if rtl else 1};",
             f"localparam int HeldCount = {max(len(held), 1)};",
             f"localparam int OutsideCount = {max(len(outside), 1)};", ""]

    for function, group in (("held_state", held), ("outside_state", outside)):
        width = "HeldCount" if function == "held_state" else "OutsideCount"
        lines.append(f"function automatic logic [{width}-1:0] {function}();")
        lines.append(f"  logic [{width}-1:0] state;")
        lines.append("  state = '0;")
        for index, reference in enumerate(group):
            lines.append(f"  state[{index}] = {reference};")
        lines.append("  return state;")
        lines.append("endfunction")
        lines.append("")

    lines.append(f"assign probe_s14_valid = {probes['s14_valid'][0]};")
    lines.append(f"assign probe_skid_count = {{{probes['skid_count'][1]}, {probes['skid_count'][0]}}};")
    for index, reference in enumerate(probes["freeze"]):
        lines.append(f"assign probe_freeze[{index}] = {reference};")
    for index, (ce, we) in enumerate(srams):
        lines.append(f"assign probe_ce[{index}] = {ce};")
        lines.append(f"assign probe_we[{index}] = {we};")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def unit_of(source):
    return source.split(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", nargs="+", help="RTL files in compile order")
    design.add_argument("--netlist", help="synthesized netlist, flat, with the registers' source names")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and SRAM LEFs, for pin directions")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM simulation models")
    parser.add_argument("--bench", required=True, help="freeze testbench")
    parser.add_argument("--cases", required=True, help="folder of the test cases")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line; {files} stands for the argument file")
    parser.add_argument("--patch", choices=sorted(PATCHES), help="run on a copy of the RTL with this patch")
    parser.add_argument("--patch-rtl", nargs="*", default=[],
                        help="RTL files to patch and synthesize, with --netlist and --patch")
    parser.add_argument("--synthesize", help="synthesis command line for a patched netlist run; {out} stands "
                        "for its folder and {files} for the RTL files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    parser.add_argument("--commands", type=int, default=1500, help="commands of the random scenario to play")
    parser.add_argument("--cached", type=int, default=1200, help="commands of the cached scenario to play")
    args = parser.parse_args()

    start = time.time()
    what = "RTL" if args.rtl else "netlist"
    try:
        sources = args.rtl or [args.netlist]
        for path in sources + args.lef + args.models + args.patch_rtl + [args.bench, args.kit_models, args.cases]:
            if not os.path.exists(path):
                raise Failure(f"missing input {path}")
        os.makedirs(args.work, exist_ok=True)

        # Patched copy of the RTL, synthesized again for a netlist run
        if args.patch and args.rtl:
            sources = apply_patch(args.patch, args.rtl, args.work)
        elif args.patch:
            if not args.synthesize or not args.patch_rtl:
                raise Failure("a patched netlist run needs --synthesize and --patch-rtl")
            patched = apply_patch(args.patch, args.patch_rtl, args.work)
            out = os.path.abspath(os.path.join(args.work, "synth"))
            shutil.rmtree(out, ignore_errors=True)
            os.makedirs(out)
            command = args.synthesize.format(out=out, files=" ".join(os.path.abspath(path) for path in patched))
            log_path = os.path.join(args.work, "synth.log")
            print(f"synthesizing the patched copy into {out}")
            with open(log_path, "w") as log:
                status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
            netlist_path = os.path.join(out, "kalimba_lod.v")
            if status != 0 or not os.path.exists(netlist_path):
                raise Failure(f"synthesis of the patched copy failed (exit {status}); log {log_path}")
            sources = [netlist_path]

        held_names = []
        outside_names = []
        class_of = []
        if args.rtl:
            probes = {key: [rtl_reference(name) for name in names] for key, names in PROBES.items()}
            srams = [(rtl_reference(f"{sram}.ce_in"), rtl_reference(f"{sram}.we_in")) for sram in SRAMS]
            held_refs = []
            outside_refs = []
            cfg_flops = 0
        else:
            netlist = read_netlist(sources[0], read_output_pins(args.lef))
            flops = netlist_probes(netlist)
            clocks = {clock for _, clock, _ in flops.values()}
            if clocks != {"clk", "cfg_clk"}:
                raise Failure(f"flops on clocks {sorted(clocks)}, expected clk and cfg_clk")
            held_refs = []
            outside_refs = []
            cfg_flops = 0
            for source in sorted(flops):
                instance, clock, net = flops[source]
                if clock != "clk":
                    cfg_flops += 1
                    continue
                index = outside_class(source)
                # Every register of the netlist keeps its polarity behind QN, so the bench sees source values
                if index is None:
                    held_names.append(source)
                    held_refs.append("!" + escaped(net))
                else:
                    outside_names.append(source)
                    outside_refs.append("!" + escaped(net))
                    class_of.append(index)
            probes = {}
            for key, names in PROBES.items():
                probes[key] = []
                for name in names:
                    if name not in flops:
                        raise Failure(f"the netlist has no register {name}")
                    probes[key].append("!" + escaped(flops[name][2]))
            srams = []
            for sram in SRAMS:
                if sram not in netlist.instances:
                    raise Failure(f"the netlist has no SRAM {sram}")
                connections = netlist.instances[sram][1]
                srams.append((escaped(connections["ce_in"]), escaped(connections["we_in"])))
            for index, (label, _, _) in enumerate(OUTSIDE):
                if index not in class_of:
                    raise Failure(f"no register matches the class '{label}' outside the freeze")
            print(f"{what}: {len(flops)} flops, {len(held_names)} on clk that must hold in a frozen cycle, "
                  f"{len(outside_names)} on clk outside the freeze, {cfg_flops} on cfg_clk")
            for index, (label, _, reason) in enumerate(OUTSIDE):
                print(f"  outside the freeze: {label}, {class_of.count(index)} flops: {reason}")

        probe_file = os.path.join(args.work, "freeze_probes.svh")
        write_probes(probe_file, held_refs, outside_refs, probes, srams, bool(args.rtl))
        with open(os.path.join(args.work, "held.txt"), "w") as out:
            out.write("\n".join(held_names) + "\n")

        cells = os.path.join(args.work, "cells.v")
        masters = set()
        for path in sources:
            with open(path) as text:
                masters.update(re.findall(r"\b(\w+_ASAP7_75t_(?:L|R|SL))\b", text.read()))
        count = write_cell_models(masters, args.kit_models, cells)
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as out:
            out.write(f"+incdir+{os.path.abspath(args.work)}\n")
            if args.rtl:
                out.write("+define+FREEZE_RTL\n")
            for path in [cells] + args.models + sources + [args.bench]:
                out.write(os.path.abspath(path) + "\n")
            out.write(f"+cases={os.path.abspath(args.cases)}/\n+seed={args.seed}\n+commands={args.commands}\n"
                      f"+cached={args.cached}\n")

        command = args.simulate.format(files=os.path.abspath(files), work=os.path.abspath(args.work))
        log_path = os.path.join(args.work, "simulation.log")
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation ran past {args.timeout} s; log {log_path}")
        with open(log_path) as log:
            text = log.read()

        for line in re.findall(r"^(?:FIGURE|INFO) .*$", text, re.M):
            print(f"  {line}")
        failures = re.findall(r"^(?:HOLD|SRAM|COPY|SKID|INDEX|ROW|L1|HIT|REG|RUN) FAIL .*$", text, re.M)
        for line in failures[:30]:
            match = re.search(r"\bflop (\d+)\b", line)
            if match and held_names:
                line += f" = {held_names[int(match.group(1))]}"
            match = re.search(r"\bSRAM (\d+)\b", line)
            if match:
                line += f" = {SRAMS[int(match.group(1))]}"
            print(f"  {line}")

        # Which units' flops were seen moving into a freeze, and which outside classes changed in one
        if held_names:
            summary = {}
            for key in ("ACTIVE", "EVER"):
                match = re.search(rf"^{key} ([0-9a-fxz]+)$", text, re.M)
                if not match:
                    raise Failure(f"no {key} line in {log_path}")
                value = match.group(1)
                bits = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdef" else "0000"
                               for digit in value)[::-1]
                summary[key] = bits
            units = {}
            for index, source in enumerate(held_names):
                entry = units.setdefault(unit_of(source), [0, 0, 0])
                entry[0] += 1
                entry[1] += summary["EVER"][index] == "1"
                entry[2] += summary["ACTIVE"][index] == "1"
            print("  unit: flops that must hold, seen changing, seen changing at the edge before a frozen cycle")
            for unit, (total, ever, active) in sorted(units.items()):
                print(f"    {unit}: {total}, {ever}, {active}")
            match = re.search(r"^OUTSIDE ([0-9a-fxz]+)$", text, re.M)
            if not match:
                raise Failure(f"no OUTSIDE line in {log_path}")
            bits = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdef" else "0000"
                           for digit in match.group(1))[::-1]
            print("  outside the freeze, flops seen changing in a frozen cycle:")
            for index, (label, _, _) in enumerate(OUTSIDE):
                members = [position for position, owner in enumerate(class_of) if owner == index]
                changed = sum(bits[position] == "1" for position in members)
                print(f"    {label}: {changed} of {len(members)}")

        verdict = RESULT.search(text)
        if status != 0 or not verdict or verdict.group(1) != "PASS" or failures:
            tail = "\n".join(text.strip().splitlines()[-6:])
            raise Failure(f"{what}{' with patch ' + args.patch if args.patch else ''}: exit {status}, "
                          f"{len(failures)} failure lines; log {log_path}\n{tail}")
        if args.rtl:
            held = "keeps every SRAM disabled and every freeze copy high in each frozen cycle, and every index in range"
        else:
            held = "holds every register inside the freeze and keeps every SRAM disabled in each frozen cycle"
        print(f"check-freeze: {what} ({count} kit cell types) {held} ({time.time() - start:.0f} s)")
    except Failure as failure:
        print(f"check-freeze: FAIL {failure} ({time.time() - start:.0f} s)")
        sys.exit(1)


if __name__ == "__main__":
    main()
