#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# chain index: power domain and clock, as the specification gives them
TILE_CHAINS = {0: ("VDD_XB", "clk"), 1: ("VDD_XB", "clk"), 2: ("VDD", "clk"), 3: ("VDD", "clk")}
SLICE_CHAINS = {**TILE_CHAINS, 4: ("VDD", "pclk"), 5: ("VDD", "clk")}
# the two stages of each reset synchroniser: rst_n on clk and on pclk, presetn
SLICE_OFF_CHAIN = 6

PASS_CELLS = ("BUF", "HB", "INV", "AND2")
CHECK_CYCLES = 96
# shift cycles of a slice run that checks pwr_req but does not flush the chains
SHIFT_CYCLES = 200


def latest_netlist(build, level, work, threads):
    """The netlist of the latest stage of a level's flow. Stage databases
    are named so that a later stage sorts after an earlier one."""
    results = os.path.join(ROOT, build, level, "results")
    databases = sorted(glob.glob(os.path.join(results, "[1-6]_*.odb")), key=os.path.basename)
    if databases:
        odb = databases[-1]
        stage = os.path.basename(odb)[:-4]
        return sim.odb_to_verilog(odb, os.path.join(work, f"{level}_{stage}.v"), threads)
    return os.path.join(results, "1_synth.v")


def compare_chain_file(design, results, path):
    """Holds the traced chains to the order file that the stitching writes."""
    failures = []
    listed = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
                listed.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))
    for chain, result in sorted(results.items()):
        traced = ["/".join(design.cells[index]["path"]) for index in result.get("flops", [])]
        if chain not in listed:
            failures.append(f"chain {chain} is not in {os.path.relpath(path, ROOT)}")
        elif listed[chain] != traced:
            position = next((k for k, (a, b) in enumerate(zip(listed[chain], traced)) if a != b),
                            min(len(listed[chain]), len(traced)))
            failures.append(f"chain {chain} differs from {os.path.relpath(path, ROOT)} at flop {position} "
                            f"({len(listed[chain])} listed, {len(traced)} traced)")
    if not failures:
        sim.say(f"chain order agrees with {os.path.relpath(path, ROOT)}")
    return failures


def clock_root(design, net, limit=64):
    """The port that clocks a pin, through buffers, inverters and clock gates."""
    for _ in range(limit):
        for bit in design.port_of.get(net, []):
            if design.ports[bit][0] == "input":
                return sim.port_name(bit)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        cell = design.cells[drivers[0][0]]
        name = cell["cell"]
        if sim.is_clock_gate(name):
            net = design.net(cell, "CLK")
        elif name.startswith(("BUF", "HB", "INV", "CKINV")):
            net = design.net(cell, "A")
        else:
            return None
        if net is None:
            return None
    return None


def trace_chains(design, chains):
    """Follows each chain from its scan_in bit through SI pins, and through
    buffers, inverters and the exit clamp, to a scan_out bit."""
    scan_flops = [index for index, cell in enumerate(design.cells) if "SI" in cell["pins"] or
                  (design.is_sequential(cell) and cell["base"].startswith("SDF"))]
    si_loads = {}
    for index in scan_flops:
        net = design.net(design.cells[index], "SI")
        if net is not None:
            si_loads.setdefault(net, []).append(index)
    exits = {}
    for bit, (direction, net) in design.ports.items():
        if bit[0] == "scan_out" and direction == "output":
            exits.setdefault(net, []).append(bit[1])

    def targets(net):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inversions, depth = stack.pop()
            if current in seen or depth > 16:
                continue
            seen.add(current)
            for index in si_loads.get(current, []):
                found.append(("flop", index, inversions))
            for chain in exits.get(current, []):
                found.append(("exit", chain, inversions))
            for index, pin in design.loads.get(current, []):
                cell = design.cells[index]
                if not cell["base"].startswith(PASS_CELLS):
                    continue
                for out_pin, (direction, out_net) in cell["pins"].items():
                    if direction == "output":
                        stack.append((out_net, inversions + cell["base"].startswith("INV"), depth + 1))
        return found

    results = {}
    on_chain = {}
    for chain in sorted(chains):
        if ("scan_in", chain) not in design.ports:
            results[chain] = {"error": f"no port scan_in[{chain}]"}
            continue
        net = design.ports[("scan_in", chain)][1]
        flops = []
        inversions = 0
        error = None
        exit_port = None
        while True:
            found = targets(net)
            if not found:
                where = f"after {'/'.join(design.cells[flops[-1]]['path'])}" if flops else "at scan_in"
                error = f"ends {where} without reaching a scan flop or scan_out"
                break
            if len(found) > 1:
                error = f"forks after {len(flops)} flops into {len(found)} loads"
                break
            kind, target, link_inversions = found[0]
            inversions += link_inversions
            if kind == "exit":
                exit_port = target
                break
            if target in on_chain:
                error = f"reaches {'/'.join(design.cells[target]['path'])} twice"
                break
            on_chain[target] = chain
            flops.append(target)
            cell = design.cells[target]
            output = "QN" if "QN" in cell["pins"] else "Q"
            inversions += output == "QN"
            net = design.net(cell, output)
            if net is None:
                error = f"{'/'.join(cell['path'])} has no {output} connection"
                break
        domains = sorted({"VDD_XB" if sim.xb_cell(design.cells[index]) else "VDD" for index in flops})
        clocks = sorted({str(clock_root(design, design.net(design.cells[index], "CLK"))) for index in flops})
        results[chain] = {"flops": flops, "inversions": inversions, "exit": exit_port, "error": error,
                          "domains": domains, "clocks": clocks}
    sequential = [index for index, cell in enumerate(design.cells) if design.is_sequential(cell)]
    off_chain = [index for index in sequential if index not in on_chain and not is_spare(design.cells[index])]
    spares = [index for index in sequential if index not in on_chain and is_spare(design.cells[index])]
    sim.say(f"spare flops, off the chains by design: {len(spares)}")
    return results, off_chain, on_chain


# spare flops, in the tile or the slice, are named spare_ISLAND_dffN
def is_spare(cell):
    return cell["path"][-1].startswith("spare_")


def report_chains(design, results, off_chain, chains, allowed_off_chain):
    failures = []
    for chain, result in sorted(results.items()):
        flops = result.get("flops", [])
        first = "/".join(design.cells[flops[0]]["path"]) if flops else "-"
        last = "/".join(design.cells[flops[-1]]["path"]) if flops else "-"
        sim.say(f"chain {chain}: {len(flops)} flops, {result.get('inversions', 0)} inversions, "
                f"domain {','.join(result.get('domains', [])) or '-'}, clock {','.join(result.get('clocks', [])) or '-'}, "
                f"exit scan_out[{result.get('exit')}], first {first}, last {last}")
        if result.get("error"):
            failures.append(f"chain {chain} {result['error']}")
            continue
        if result["exit"] != chain:
            failures.append(f"chain {chain} leaves at scan_out[{result['exit']}]")
        if not flops:
            failures.append(f"chain {chain} holds no flop")
            continue
        domain, clock = chains[chain]
        if result["domains"] != [domain]:
            failures.append(f"chain {chain} crosses power domains {result['domains']}, expected {domain}")
        if result["clocks"] != [clock]:
            failures.append(f"chain {chain} is clocked by {result['clocks']}, expected {clock}")
    off_chain_cells = sorted({design.cells[index]["cell"] for index in off_chain})
    sim.say(f"flops on no chain: {len(off_chain)} ({', '.join(off_chain_cells) or 'none'}); "
            f"allowed: {allowed_off_chain}")
    if len(off_chain) > allowed_off_chain:
        names = ", ".join("/".join(design.cells[index]["path"]) for index in off_chain[:5])
        failures.append(f"{len(off_chain)} flops on no chain, {allowed_off_chain} allowed (first: {names})")
    elif allowed_off_chain and any(not design.cells[index]["cell"].startswith("DFFASRHQN") for index in off_chain):
        failures.append("a flop other than a reset synchroniser stage is on no chain")
    return failures


def write_chain_parameters(path, chains, lengths, inversions, marker, flush):
    count = max(chains) + 1
    longest = max(list(lengths.values()) + [1])
    lines = [f"localparam int CHAINS = {count};",
             f"localparam bit FLUSH = {int(flush)};",
             f"localparam int SHIFT_CYCLES = {SHIFT_CYCLES};",
             f"localparam int CHECK_CYCLES = {CHECK_CYCLES};",
             f"localparam int LONGEST = {longest};",
             f"localparam bit MARKER_PATTERN = {int(marker)};",
             "int length [CHAINS];",
             "bit inverted [CHAINS];",
             "initial begin"]
    for chain in range(count):
        lines.append(f"  length[{chain}] = {lengths.get(chain, 0)};")
        lines.append(f"  inverted[{chain}] = {inversions.get(chain, 0) % 2};")
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def plant_cut(modules, design, results, case_path):
    """Leaves the SI pin of one flop of the case's chain open in the copy."""
    with open(sim.need_file(case_path, "case")) as handle:
        text = handle.read()
    match = re.search(r"^cut chain (\d+) before flop (\d+)", text, re.M)
    if not match:
        sim.fail(f"case {case_path} has no line 'cut chain N before flop K'")
    chain, position = int(match.group(1)), int(match.group(2))
    flops = results.get(chain, {}).get("flops", [])
    if position >= len(flops):
        sim.fail(f"chain {chain} has no flop {position} to cut before")
    path = design.cells[flops[position]]["path"]
    module = plant_site(modules, design.top, path)
    for instance in module.instances:
        if instance[1] == path[-1]:
            del instance[2]["SI"]
            sim.say(f"case: SI of {'/'.join(path)} (flop {position} of chain {chain}) left open in the copy")
            return
    sim.fail(f"instance {'/'.join(path)} not found")


def plant_site(modules, top, path):
    """The module that holds the instance at the path; refused if that module
    is used more than once, since the fault would then be planted in each."""
    module = modules[top]
    for name in path[:-1]:
        cell = next(instance[0] for instance in module.instances if instance[1] == name)
        uses = sum(1 for other in modules.values() for instance in other.instances if instance[0] == cell)
        if uses > 1:
            sim.fail(f"module {cell} is used {uses} times; the case cannot be planted in one place")
        module = modules[cell]
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "slice"], required=True)
    parser.add_argument("--tile-netlist", help="default: from the latest tile database")
    parser.add_argument("--slice-netlist", help="default: from the latest slice database")
    parser.add_argument("--flush", action="store_true", help="slice: shift a pattern through the full chains")
    parser.add_argument("--build", default="build", help="build folder of the grade, from the root")
    parser.add_argument("--chain-file", help="order file of the tile's chains; default BUILD/tile/reports/scan_chains.txt")
    parser.add_argument("--case", help="a cut link planted in a copy; the shift simulation must then fail")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks_sim/scan_shift"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--flush-timeout", type=int, default=4800)
    args = parser.parse_args()

    work = os.path.join(args.work, args.level + ("_case" if args.case else ""))
    os.makedirs(work, exist_ok=True)
    models = sim.read_kit_models()
    tile_netlist = args.tile_netlist or latest_netlist(args.build, "tile", work, args.threads)
    paths = [sim.need_file(tile_netlist, "tile netlist")]
    if args.level == "slice":
        slice_netlist = args.slice_netlist or latest_netlist(args.build, "slice", work, args.threads)
        paths.append(sim.need_file(slice_netlist, "slice netlist"))
    sim.say("netlists: " + ", ".join(os.path.relpath(path, ROOT) for path in paths))
    modules = sim.read_netlists(paths)
    top = "eland_tile" if args.level == "tile" else "eland_rt"
    chains = TILE_CHAINS if args.level == "tile" else SLICE_CHAINS
    allowed = 0 if args.level == "tile" else SLICE_OFF_CHAIN
    design = sim.Design(modules, top, models)

    results, off_chain, _ = trace_chains(design, chains)
    failures = report_chains(design, results, off_chain, chains, allowed)
    chain_file = args.chain_file or os.path.join(ROOT, args.build, "tile/reports/scan_chains.txt")
    if args.level == "tile" and os.path.isfile(chain_file):
        failures += compare_chain_file(design, results, chain_file)
    elif args.level == "tile":
        sim.say(f"no chain order file at {os.path.relpath(chain_file, ROOT)}; chains from the netlist alone")
    lengths = {chain: len(result.get("flops", [])) for chain, result in results.items()
               if not result.get("error") and result.get("exit") == chain}
    inversions = {chain: result.get("inversions", 0) for chain, result in results.items()}

    if args.case:
        plant_cut(modules, design, results, args.case)
        case_design = sim.Design(modules, top, models)
        case_results, case_off, _ = trace_chains(case_design, chains)
        case_failures = report_chains(case_design, case_results, case_off, chains, allowed)
        for failure in case_failures:
            sim.say(f"trace of the copy: {failure}")

    netlist = os.path.join(work, "netlist_sim.v")
    cells = os.path.join(work, "cells_sim.v")
    used = sim.write_simulation_netlist(modules, models, netlist)
    sim.write_cell_views(models, used, cells)
    parameters = os.path.join(work, "chains.vh")
    flush = args.level == "tile" or args.flush
    write_chain_parameters(parameters, chains, lengths, inversions, marker=args.level == "slice", flush=flush)
    if not flush:
        sim.say(f"not run: the flush of the slice chains (--flush, about 30 minutes in Icarus); "
                f"{SHIFT_CYCLES} shift cycles for the pwr_req check only")
    not_simulated = [chain for chain in chains if chain not in lengths]
    if not_simulated:
        sim.say(f"not shifted, no traced length: chains {', '.join(map(str, not_simulated))}")

    bench = os.path.join(ROOT, "tests", "cases", f"scan_shift_{args.level}_tb.sv")
    sources = [os.path.join(ROOT, "rtl", "eland_pkg.sv"), sim.need_file(bench, "bench"), netlist, cells,
               *sim.kit_files()]
    image = os.path.join(work, "scan_shift.vvp")
    seconds = sim.icarus(sources, [f"scan_shift_{args.level}_tb"], image, os.path.join(work, "iverilog.log"),
                         [f"CHAIN_PARAMETERS=\"{parameters}\""], False, args.timeout)
    sim.say(f"compiled in {seconds:.0f} s")
    timeout = args.flush_timeout if args.level == "slice" and flush else args.timeout
    code, text, seconds = sim.simulate(image, os.path.join(work, "vvp.log"), timeout)
    sim.say(f"simulated in {seconds:.0f} s (log {os.path.relpath(os.path.join(work, 'vvp.log'), ROOT)})")
    for line in text.splitlines():
        if line.startswith(("SCAN", "chain", "pwr_req", "shift")):
            sim.say(line)
    detected = "SCAN FAIL: " in text
    parts = {"chain trace": "FAIL" if failures else "PASS"}
    verdicts = {"shift": "shift flush"} if flush else {}
    if args.level == "slice":
        verdicts["pwr_req"] = "pwr_req held high by test_mode"
    for verdict, part in verdicts.items():
        if f"SCAN PASS: {verdict}" in text and not re.search(f"^SCAN FAIL: {verdict}", text, re.M):
            parts[part] = "PASS"
        elif re.search(f"^SCAN FAIL: {verdict}", text, re.M):
            parts[part] = "FAIL"
            failures.append(f"{part}: the simulation fails")
        else:
            parts[part] = "FAIL"
            failures.append(f"{part}: the simulation ended without a verdict")
    if not flush:
        parts["shift flush"] = "not run"

    if args.case:
        if detected:
            sim.say(f"case detected: the shift simulation fails with {os.path.relpath(args.case, ROOT)} planted")
            return 0
        sim.say(f"FAIL: the shift simulation does not fail with {os.path.relpath(args.case, ROOT)} planted")
        return 1
    for failure in failures:
        sim.say(f"FAIL: {failure}")
    for part, verdict in parts.items():
        sim.say(f"scan shift {args.level}, {part}: {verdict}")
    if failures:
        sim.say(f"FAIL: scan shift {args.level}")
        return 1
    sim.say(f"scan shift {args.level}: PASS" + ("" if flush else " (chains traced, not flushed)"))
    return 0

if __name__ == "__main__":
    sim.main_guard(main)
