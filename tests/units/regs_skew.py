#!/usr/bin/env python3
"""Register port netlist under rst_n near each edge of a write, with a delay ahead of every flop's data input."""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_scan_shift import Failure, write_cell_models  # noqa: E402

# Extra delay of reg_ack's and reg_rdata's inputs over request_level's in the directed profile
DIRECTED_SKEW_PS = 40
RANDOM_SKEW_PS = 60
# rst_n falling this long before the acknowledge edge failed on the previous RTL
DIRECTED_OFFSET_PS = -20

INSTANCE = re.compile(r"^\s*(DFF\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
DATA_PIN = re.compile(r"\.D\(\s*(\\\S+\s|[^()]*?)\s*\)")
CASE = re.compile(r"^CASE (write|read) (\w+) (-?\d+) (complete|pending),.*$", re.M)
KIND = re.compile(r"^KIND (write|read) (\w+) cases (\d+) complete (\d+) pending (\d+) faults (\d+)$", re.M)
RESULT = re.compile(r"^SKEWCHECK (PASS|FAIL)$", re.M)
ACCESSES = ["write", "read"]
KINDS = ["landing", "start", "perform", "return", "synced", "ack"]


def source_name(instance):
    """Register name of a flop instance, without the escape and the synthesis suffix."""
    return instance.lstrip("\\").strip().split("$", 1)[0]


def read_flops(text):
    flops = []
    for match in INSTANCE.finditer(text):
        if not DATA_PIN.search(match.group(3)):
            raise Failure(f"flop {match.group(2)} has no D connection")
        flops.append(source_name(match.group(2)))
    if len(flops) != len(re.findall(r"^\s*DFF\w+\s", text, re.M)):
        raise Failure("some flop instances of the netlist could not be read")
    return flops


def skewed_netlist(text, delays):
    """Netlist copy with a transport delay module between each flop and the net on its D pin."""
    added = []
    index = 0

    def rewrite(match):
        nonlocal index
        name = source_name(match.group(2))
        net = DATA_PIN.search(match.group(3)).group(1).strip()
        wire = f"skew_{index}"
        added.append(f"  wire {wire};\n  kl_regs_skew_delay #(.DELAY({delays[name]})) skew_delay_{index} "
                     f"(.d_in({net} ), .d_out({wire}));\n")
        index += 1
        pins = DATA_PIN.sub(lambda _: f".D({wire})", match.group(3), count=1)
        return match.group(0).replace(match.group(3), pins)

    body = INSTANCE.sub(rewrite, text)
    position = body.rfind("endmodule")
    if position < 0:
        raise Failure("the netlist has no endmodule")
    return "`timescale 1ps / 1ps\n" + body[:position] + "".join(added) + body[position:]


def profiles(flops, seeds):
    """Delay of each flop's input in ps, by profile name."""
    for name in ("request_level", "reg_ack", "reg_rdata[0]", "reg_rdata[31]"):
        if name not in flops:
            raise Failure(f"the netlist has no register {name}")
    directed = {name: DIRECTED_SKEW_PS if name == "reg_ack" or name.startswith("reg_rdata[") else 0
                for name in flops}
    result = {"directed": directed}
    for seed in seeds:
        draw = random.Random(seed)
        result[f"seed{seed}"] = {name: draw.randint(0, RANDOM_SKEW_PS) for name in sorted(flops)}
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="kl_pkg, kl_sync, kl_reset_sync and kl_regs sources")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--synthesize", required=True,
                        help="synthesis command line; {out} stands for its folder and {files} for the sources")
    parser.add_argument("--simulate", required=True, help="simulator command line; {files} stands for the argument file")
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3, 4, 5, 6], help="profiles of random delays")
    parser.add_argument("--window", type=int, default=150, help="ps on each side of an edge")
    parser.add_argument("--step", type=int, default=5, help="ps between falls of rst_n")
    parser.add_argument("--timeout", type=int, default=300, help="seconds synthesis or a simulation may take")
    args = parser.parse_args()

    start = time.time()
    try:
        for path in args.rtl + [args.bench, args.kit_models]:
            if not os.path.exists(path):
                raise Failure(f"missing input {path}")
        sources = {os.path.basename(path): os.path.abspath(path) for path in args.rtl}
        for name in ("kl_pkg.sv", "kl_sync.sv", "kl_reset_sync.sv", "kl_regs.sv"):
            if name not in sources:
                raise Failure(f"--rtl lacks {name}")
        os.makedirs(args.work, exist_ok=True)

        # Synthesis of kl_regs alone
        out = os.path.abspath(os.path.join(args.work, "synth"))
        os.makedirs(out, exist_ok=True)
        netlist_path = os.path.join(out, "kl_regs.v")
        if os.path.exists(netlist_path):
            os.remove(netlist_path)
        command = args.synthesize.format(out=out, files=" ".join(sources[name] for name in
                                                                  ("kl_pkg.sv", "kl_sync.sv", "kl_reset_sync.sv",
                                                                   "kl_regs.sv")))
        log_path = os.path.join(args.work, "synth.log")
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"synthesis ran past {args.timeout} s; log {log_path}")
        if status != 0 or not os.path.exists(netlist_path):
            raise Failure(f"synthesis failed (exit {status}); log {log_path}")
        with open(netlist_path) as text:
            netlist = text.read()
        flops = read_flops(netlist)
        if len(set(flops)) != len(flops):
            raise Failure("two flops share a register name")
        print(f"regs-skew: kl_regs synthesized to {len(flops)} flops")

        # One netlist copy and argument file for each delay profile
        masters = set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|R|SL))\b", netlist))
        cells = os.path.join(args.work, "cells.v")
        write_cell_models(masters, args.kit_models, cells)
        runs = {}
        for name, delays in profiles(flops, args.seeds).items():
            folder = os.path.join(args.work, name)
            os.makedirs(folder, exist_ok=True)
            skewed = os.path.join(folder, "kl_regs_skewed.v")
            with open(skewed, "w") as text:
                text.write(skewed_netlist(netlist, delays))
            with open(os.path.join(folder, "delays.tsv"), "w") as table:
                table.writelines(f"{flop}\t{delays[flop]}\n" for flop in sorted(delays))
            files = os.path.join(folder, "files.f")
            with open(files, "w") as text:
                for path in [cells, sources["kl_pkg.sv"], sources["kl_reset_sync.sv"], skewed, args.bench]:
                    text.write(os.path.abspath(path) + "\n")
                text.write(f"+window={args.window}\n+step={args.step}\n+ack_window={delays['reg_ack']}\n")
            command = args.simulate.format(files=os.path.abspath(files))
            log_path = os.path.join(folder, "simulation.log")
            log = open(log_path, "w")
            process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            runs[name] = (process, log, log_path, delays)

        # Results of each profile
        expected_cases = len(ACCESSES) * len(KINDS) * len(range(-args.window, args.window + 1, args.step))
        failed = []
        for name, (process, log, log_path, delays) in runs.items():
            try:
                status = process.wait(timeout=max(1, args.timeout - (time.time() - start)))
            except subprocess.TimeoutExpired:
                # The simulator runs below a shell, so its whole group goes
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = None
            log.close()
            with open(log_path) as text:
                output = text.read()
            spread = delays["reg_ack"] - delays["request_level"]
            print(f"  {name}: reg_ack's input {delays['reg_ack']} ps, request_level's {delays['request_level']} ps "
                  f"(reg_ack {spread:+d} ps)")
            kinds = {match.groups()[:2]: match.groups()[2:] for match in KIND.finditer(output)}
            for access in ACCESSES:
                figures = [[int(figure) for figure in kinds[(access, kind)]] for kind in KINDS if (access, kind) in kinds]
                totals = [sum(column) for column in zip(*figures)] or [0, 0, 0, 0]
                where = ", ".join(f"{complete} at the {kind} edge" for kind, (_, complete, _, _) in
                                  zip(KINDS, figures) if complete)
                print(f"    {access:5}: {totals[0]} falls, {totals[1]} complete before the fall"
                      f"{' (' + where + ')' if where else ''}, {totals[2]} performed after the release, "
                      f"{totals[3]} faults")
            cases = CASE.findall(output)
            if name == "directed":
                for line in output.splitlines():
                    if line.startswith(f"CASE write ack {DIRECTED_OFFSET_PS} "):
                        print(f"    directed case: {line}")
            faults = [line for line in output.splitlines() if " FAULT " in line or line.startswith("FAIL")]
            for line in faults[:6]:
                print(f"    {line}")
            verdict = RESULT.search(output)
            if status is None:
                failed.append(f"{name}: the simulation ran past {args.timeout} s; log {log_path}")
            elif not verdict:
                failed.append(f"{name}: exit {status} without a verdict; log {log_path}")
            elif status != 0 or verdict.group(1) != "PASS" or faults:
                failed.append(f"{name}: exit {status}, {len(faults)} faults; log {log_path}")
            elif len(cases) != expected_cases or len(kinds) != len(ACCESSES) * len(KINDS):
                failed.append(f"{name}: {len(cases)} cases of {expected_cases} reported; log {log_path}")
        if failed:
            raise Failure("; ".join(failed))
        print(f"regs-skew: every access acknowledged once and in order, none repeated or lost, in {len(runs)} "
              f"profiles of {expected_cases} falls ({time.time() - start:.0f} s)")
    except Failure as failure:
        print(f"regs-skew: FAIL {failure} ({time.time() - start:.0f} s)")
        sys.exit(1)


if __name__ == "__main__":
    main()
