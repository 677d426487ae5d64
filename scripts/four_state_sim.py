#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "cases", "four_state_tb.sv")
TOP = "four_state_tb"


def rtl_kit_flops(files, top, models):
    """Paths below the top of the kit flops that the RTL instantiates, from
    its one-instance-per-statement style. An instance inside a generate
    block is refused rather than given a wrong path."""
    instances = {}
    for path in files:
        module = None
        depth = 0
        labelled = []
        with open(path) as handle:
            for line in handle:
                code = line.split("//")[0]
                start = re.match(r"\s*module\s+(\w+)", code)
                if start:
                    module = start.group(1)
                    instances[module] = []
                    depth = 0
                    labelled = []
                    continue
                if module is None:
                    continue
                for word in re.findall(r"\b(begin|end)\b(\s*:\s*\w+)?", code):
                    if word[0] == "begin":
                        depth += 1
                        if word[1] or re.search(r"\b(for|if|else)\b", code):
                            labelled.append(depth)
                    else:
                        if labelled and labelled[-1] == depth:
                            labelled.pop()
                        depth -= 1
                match = re.match(r"\s*(\w+)\s+(\w+)\s*\(\s*$", code)
                if match and match.group(1) not in ("module", "function", "task", "if", "for", "case"):
                    instances[module].append((match.group(1), match.group(2), bool(labelled)))
    flops = []

    def walk(module, path):
        for cell, name, in_generate in instances.get(module, []):
            if cell in models:
                if models[cell]["sequential"] and not sim.is_clock_gate(cell):
                    if in_generate:
                        sim.fail(f"kit flop {cell} {'.'.join(path + (name,))} sits in a generate block")
                    flops.append((cell, path + (name,)))
            elif cell in instances:
                if in_generate and contains_flops(cell):
                    sim.fail(f"module {cell} with kit flops sits in a generate block of {module}")
                walk(cell, path + (name,))

    def contains_flops(module):
        for cell, _, _ in instances.get(module, []):
            if cell in models and models[cell]["sequential"] and not sim.is_clock_gate(cell):
                return True
            if cell in instances and contains_flops(cell):
                return True
        return False

    if top not in instances:
        sim.fail(f"top module {top} not found in the RTL")
    walk(top, ())
    return flops


# An RTL register that samples a kit flop's output on the same edge would
# race with the flop's UDP, so the kit flops get a clock-to-output delay.
def write_sdf(flops, path):
    lines = ['(DELAYFILE', '(SDFVERSION "3.0")', '(DIVIDER .)', '(TIMESCALE 1ns)']
    for cell, instance in flops:
        lines.append(f'(CELL (CELLTYPE "{cell}") (INSTANCE {".".join(instance)})')
        lines.append(f'  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN ({sim.CLOCK_TO_OUTPUT_NS}) ({sim.CLOCK_TO_OUTPUT_NS})))))')
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, path) for path in design["files"]], design["top"]


def patched_rtl(files, patch, work):
    """Copy of the RTL under build/ with the case's patch applied."""
    sim.need_file(patch, "case patch")
    sim.need_tool("patch")
    copy = os.path.join(work, "case_rtl")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(os.path.join(copy, "rtl"))
    copied = []
    for path in files:
        target = os.path.join(copy, os.path.relpath(path, ROOT))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(path, target)
        copied.append(target)
    result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sim.fail(f"case patch does not apply: {result.stdout.strip()}")
    sim.say(f"case: {os.path.relpath(patch, ROOT)} applied to a copy in {os.path.relpath(copy, ROOT)}")
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--build", default="build", help="build folder of the grade, from the root")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--case", help="patch planted in a copy of the RTL; the bench must then fail")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks_sim/four_state"))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reset-cycles", metavar="CLK,PCLK",
                        help="longer rst_n and por_n, and presetn, pulses than the shortest")
    parser.add_argument("--no-explain", action="store_true", help="skip the trace of a netlist failure")
    args = parser.parse_args()
    build = os.path.join(ROOT, args.build)
    args.slice_netlist = args.slice_netlist or os.path.join(build, "slice/results/1_synth.v")
    args.tile_netlist = args.tile_netlist or os.path.join(build, "tile/results/1_synth.v")

    work = os.path.join(args.work, args.level + ("_case" if args.case else ""))
    os.makedirs(work, exist_ok=True)
    models = sim.read_kit_models()
    files, top = design_files()
    package = os.path.join(ROOT, "rtl", "eland_pkg.sv")
    sim.need_file(BENCH, "bench")

    defines = []
    plusargs = []
    if args.reset_cycles:
        core, apb = args.reset_cycles.split(",")
        plusargs += [f"+core_reset_cycles={int(core)}", f"+apb_reset_cycles={int(apb)}"]
    if args.level == "rtl":
        if args.case:
            files = patched_rtl(files, args.case, work)
        for path in files:
            sim.need_file(path, "RTL")
        flops = rtl_kit_flops(files, top, models)
        sdf = os.path.join(work, "kit_flops.sdf")
        write_sdf(flops, sdf)
        sim.say(f"RTL: {len(files)} files, top {top}; kit flops given {sim.CLOCK_TO_OUTPUT_NS} ns clock-to-output "
                f"by SDF: {len(flops)}")
        sources = [*files, BENCH, *sim.kit_files()]
        defines.append("RTL_PROBES")
        specify = True
        annotate = os.path.join(work, "annotate.sv")
        with open(annotate, "w") as handle:
            handle.write(f'module sdf_annotation;\n  initial $sdf_annotate("{sdf}", {TOP}.dut);\nendmodule\n')
        sources.append(annotate)
        tops = [TOP, "sdf_annotation"]
    else:
        if args.case:
            sim.fail("cases are planted in the RTL")
        # a database is written out as a netlist first
        for name in ("slice_netlist", "tile_netlist"):
            path = getattr(args, name)
            if path.endswith(".odb"):
                setattr(args, name, sim.odb_to_verilog(path, os.path.join(
                    work, f"{name}_{os.path.basename(path)[:-4]}.v"), args.threads))
        sim.need_file(args.slice_netlist, "slice netlist")
        sim.need_file(args.tile_netlist, "tile netlist")
        modules = sim.read_netlists([args.tile_netlist, args.slice_netlist])
        if top not in modules or "eland_tile" not in modules:
            sim.fail("the netlists do not define both eland_rt and eland_tile")
        netlist = os.path.join(work, "netlist_sim.v")
        cells = os.path.join(work, "cells_sim.v")
        used = sim.write_simulation_netlist(modules, models, netlist)
        sim.write_cell_views(models, used, cells)
        sim.say(f"netlists: {os.path.relpath(args.slice_netlist, ROOT)} with {os.path.relpath(args.tile_netlist, ROOT)}; "
                f"{len(used)} cell types, flops behind a {sim.CLOCK_TO_OUTPUT_NS} ns clock-to-output")
        sources = [package, BENCH, netlist, cells, *sim.kit_files()]
        specify = False
        tops = [TOP]

    image = os.path.join(work, "four_state.vvp")
    command_log = os.path.join(work, "iverilog.log")
    seconds = sim.icarus(sources, tops, image, command_log, defines, specify, args.timeout)
    sim.say(f"compiled in {seconds:.0f} s")
    code, text, seconds = sim.simulate(image, os.path.join(work, "vvp.log"), args.timeout, plusargs)
    sim.say(f"simulated in {seconds:.0f} s (log {os.path.relpath(os.path.join(work, 'vvp.log'), ROOT)})")
    for line in text.splitlines():
        if line.startswith(("FOUR-STATE", "checking", "scan_out", "samples", "SDF", "reset pulses")):
            sim.say(line)
    if "SDF ERROR" in text or "SDF WARNING" in text:
        sim.fail("the SDF did not annotate every kit flop")
    passed = code == 0 and "FOUR-STATE PASS" in text and "FOUR-STATE FAIL" not in text
    detected = "FOUR-STATE FAIL" in text and "watchdog" not in text
    if args.case:
        if detected:
            sim.say(f"case detected: the bench fails with {os.path.relpath(args.case, ROOT)} planted")
            return 0
        sim.say(f"FAIL: the bench does not fail with {os.path.relpath(args.case, ROOT)} planted")
        return 1
    if passed:
        sim.say(f"four-state {args.level}: PASS")
        return 0
    failing = []
    for match in re.finditer(r"^FOUR-STATE FAIL: (\w+)\[(\d+)\] is . after \w+ edge \d+ \(.*sample (\d+)\)", text, re.M):
        if match.group(1) not in [name for name, _, _ in failing]:
            failing.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if args.level == "netlist" and failing and not args.no_explain:
        explain(modules, models, sources, work, failing[:4], args.timeout, plusargs)
    if "FOUR-STATE" not in text:
        sim.say("FAIL: the simulation ended without a verdict")
    sim.say(f"FAIL: four-state {args.level}")
    return 1


def explain(modules, models, sources, work, failing, timeout, plusargs):
    """Runs again up to the failures, printing the unknown flops of the
    cycles before them, and traces each failing bit back through them."""
    design = sim.Design(modules, "eland_rt", models)
    probe = os.path.join(work, "unknown_probe.v")
    sim.write_unknown_probe(design, f"{TOP}.dut", probe)
    first = min(sample for _, _, sample in failing)
    last = max(sample for _, _, sample in failing)
    image = os.path.join(work, "explain.vvp")
    sim.icarus([*sources, probe], [TOP, "unknown_probe"], image, os.path.join(work, "explain_iverilog.log"),
               ["EXPLAIN"], False, timeout)
    code, text, seconds = sim.simulate(image, os.path.join(work, "explain_vvp.log"), timeout,
                                       [*plusargs, f"+explain_from={max(first - 16, 0)}", f"+explain_to={last}"])
    if "explain window done" not in text:
        sim.say("x-trace: the explain run did not reach the failure")
        return
    sim.say(f"x-trace by clk sample, from the unknown flops of the cycles before each failure ({seconds:.0f} s):")
    for name, index, sample in failing:
        bit = (name, index) if (name, index) in design.ports else (name, None)
        for line in sim.explain_unknown(design, text, bit, sample):
            sim.say("  " + line)


if __name__ == "__main__":
    sim.main_guard(main)
