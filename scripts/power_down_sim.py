#!/usr/bin/env python3
import argparse
import copy
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as sim  # noqa: E402
from scan_shift_sim import plant_site  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCHES = {"tile": "eland_power_down_tile_tb", "slice": "eland_power_down_slice_tb"}
REPLAY = "eland_power_down_replay_tb"
LEVELS = {"tile": "eland_tile", "slice": "eland_rt"}
REPORT_LIMIT = 8
CHUNK = 2048


def concatenation(signals, indent="    "):
    return "{" + f",\n{indent}".join(signals) + "}"


# A dark domain: every output of a VDD_XB cell is forced unknown, and every
# VDD_XB flop and latch is given an unknown state by a change on its kit
# model's timing-violation input, so that power-up starts from unknown
# contents and not from the values held before the force.
def write_domain_include(design, path, scope):
    xb_cells = [cell for cell in design.cells if sim.xb_cell(cell)
                and any(direction == "output" for direction, _ in cell["pins"].values())]
    forced = []
    for cell in xb_cells:
        for pin, (direction, _) in cell["pins"].items():
            if direction == "output":
                forced.append(f"{sim.reference(scope, cell['path'])}.{pin}")
    states = [f"{sim.model_reference(scope, cell)}.notifier" for cell in xb_cells if sim.is_state_cell(design, cell)]
    lost = [f"{sim.reference(scope, cell['path'])}.{pin}" for cell in xb_cells
            if sim.is_state_cell(design, cell) and not sim.is_clock_gate(cell["cell"])
            for pin, (direction, _) in cell["pins"].items() if direction == "output"]
    checked = []
    always_on = []
    for cell in design.cells:
        if sim.xb_cell(cell) or not sim.is_state_cell(design, cell):
            continue
        always_on.append(cell)
        for pin, (direction, _) in cell["pins"].items():
            if direction == "input":
                name = "/".join(cell["path"]) + "/" + pin
                checked.append((f"{sim.reference(scope, cell['path'])}.{pin}", name.replace("\\", "/")))
    if not forced or not checked:
        sim.fail(f"{len(forced)} VDD_XB outputs and {len(checked)} always-on flop inputs found")

    # The slice's lists run to tens of thousands of signals, so they are
    # reduced in chunks. An unknown in any chunk still fails the check.
    lost_chunks = [lost[start:start + CHUNK] for start in range(0, len(lost), CHUNK)]
    checked_chunks = [[signal for signal, _ in checked[start:start + CHUNK]]
                      for start in range(0, len(checked), CHUNK)]
    lines = [f"localparam int FORCED_CELLS = {len(xb_cells)};",
             f"localparam int CHECKED_PINS = {len(checked)};",
             "",
             "task automatic lose_domain();"]
    lines += [f"  force {signal} = 1'bx;" for signal in forced]
    lines += [f"  {state} = {state} === 1'b0;" for state in states]
    lines += ["endtask", "", "task automatic restore_domain();"]
    lines += [f"  release {signal};" for signal in forced]
    lines += ["endtask", "", "function automatic logic domain_contents_lost();", "  logic lost;", "  lost = 1'b1;"]
    for chunk in lost_chunks:
        lines.append(f"  lost = lost & ({concatenation(chunk)} === {{{len(chunk)}{{1'bx}}}});")
    lines += ["  return lost;", "endfunction", "", "function automatic logic always_on_inputs_known();",
              "  logic known;", "  known = 1'b1;"]
    for chunk in checked_chunks:
        lines.append(f"  known = known & (^{concatenation(chunk)} !== 1'bx);")
    lines += ["  return known;", "endfunction", "", "task automatic report_always_on_inputs();", "  integer shown;",
              "  shown = 0;"]
    for signal, name in checked:
        lines.append(f"  if (shown < {REPORT_LIMIT} && {signal} !== 1'b0 && {signal} !== 1'b1) begin")
        lines.append(f"    $display(\"POWER-DOWN FAIL: always-on flop input {name} is %b in cycle %0d (%0s)\", "
                     f"{signal}, cycle, powered ? \"powered\" : \"dark\");")
        lines.append("    shown = shown + 1;")
        lines.append("  end")
    lines.append("endtask")
    lines += sequencer_probe(design, scope)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return xb_cells, states, checked, always_on


# The slice bench times each core reset by the power sequencer's state,
# read from its three state flops.
def sequencer_probe(design, scope):
    if design.top != "eland_rt":
        return []
    bits = {}
    for cell in design.cells:
        match = re.fullmatch(r"u_power_seq\.state\[(\d)\]\S*", cell["path"][-1])
        if match and len(cell["path"]) == 1:
            outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
            if len(outputs) != 1:
                sim.fail(f"state flop {cell['path'][-1]} has outputs {outputs}")
            signal = f"{sim.reference(scope, cell['path'])}.{outputs[0]}"
            bits[int(match.group(1))] = f"~{signal}" if outputs[0] == "QN" else signal
    if sorted(bits) != [0, 1, 2]:
        sim.fail(f"power sequencer state flops found for bits {sorted(bits)}, expected 0 to 2")
    return ["", "wire [2:0] sequencer_state;",
            f"assign sequencer_state = {{{bits[2]}, {bits[1]}, {bits[0]}}};"]


def read_case(case_path, level):
    with open(sim.need_file(case_path, "case")) as handle:
        text = handle.read()
    match = re.search(r"^bypass clamp (\S+)(?: in (\S+))?\s*$", text, re.M)
    if not match:
        sim.fail(f"case {case_path} has no line 'bypass clamp NAME' (and 'in TILE' for the slice)")
    if level == "slice" and not match.group(2):
        sim.fail(f"case {case_path} names no tile instance ('bypass clamp NAME in TILE')")
    return match.group(1), match.group(2)


def own_tile_copy(modules, top, instance_name):
    """Gives one tile instance its own copy of the tile module, so that a
    fault planted in the copy stays in that tile."""
    parent = modules[top]
    for instance in parent.instances:
        if instance[1] == instance_name:
            original = modules[instance[0]]
            duplicate = copy.deepcopy(original)
            duplicate.name = original.name + "_case"
            modules[duplicate.name] = duplicate
            instance[0] = duplicate.name
            return
    sim.fail(f"no instance {instance_name} in {top}")


def plant_bypass(modules, design, case_path, level):
    """Replaces the case's clamp by a buffer from its data input."""
    wanted, tile = read_case(case_path, level)
    candidates = [cell for cell in design.cells
                  if cell["base"].startswith("AND2") and (tile is None or cell["path"][0] == tile)
                  and any(wanted + "." in part or part.startswith(wanted + "/") or part == wanted
                          for part in cell["path"])]
    if len(candidates) != 1:
        sim.fail(f"case clamp {wanted}{' in ' + tile if tile else ''} matches {len(candidates)} AND cells")
    path = candidates[0]["path"]
    if tile:
        own_tile_copy(modules, design.top, tile)
    module = plant_site(modules, design.top, path)
    for instance in module.instances:
        if instance[1] == path[-1]:
            data_input = instance[2].get("A")
            kept = {pin: expression for pin, expression in instance[2].items() if pin in ("VDD", "VSS", "Y")}
            instance[0] = "BUFx2_ASAP7_75t_R"
            instance[2] = dict(A=data_input, **kept)
            sim.say(f"case: clamp {'/'.join(path)} replaced by a buffer from its data input in the copy")
            return
    sim.fail(f"instance {'/'.join(path)} not found")


def slice_netlists(args, work):
    """The tile's final database, written with its supply pins so that the
    VDD_XB cells are known by supply, and the slice's final netlist."""
    tile = args.tile_netlist or tile_from_database(args.build, work, args.threads)
    top = args.slice_netlist or os.path.join(ROOT, args.build, "slice/results/6_final.v")
    return sim.need_file(tile, "tile netlist"), sim.need_file(top, "slice netlist")


def tile_from_database(build, work, threads):
    return sim.odb_to_verilog(os.path.join(ROOT, build, "tile/results/6_final.odb"),
                              os.path.join(work, "tile_6_final.v"), threads)


PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def same_instances(modules, path):
    """Holds the tile written from the database to the flow's own final
    netlist: the same logic instances of the same cells."""
    final = sim.read_netlists([path]).get("eland_tile")
    if final is None:
        sim.fail(f"{os.path.relpath(path, ROOT)} does not define eland_tile")

    def cells(module):
        return {instance[1].strip().lstrip("\\"): instance[0] for instance in module.instances
                if not PHYSICAL_ONLY.match(instance[0])}

    written = cells(modules["eland_tile"])
    expected = cells(final)
    if written != expected:
        missing = sorted(set(expected) - set(written))
        extra = sorted(set(written) - set(expected))
        changed = sorted(name for name in set(written) & set(expected) if written[name] != expected[name])
        sim.fail(f"the tile written from its database differs from {os.path.relpath(path, ROOT)}: "
                 f"{len(missing)} instances missing, {len(extra)} extra, {len(changed)} of another cell "
                 f"(first {(missing + extra + changed)[:1]})")
    sim.say(f"tile netlist: {len(written)} logic instances, the same as {os.path.relpath(path, ROOT)}")


def replay(work, trace, threads, timeout):
    """Runs the reference model over the trace of the gate simulation."""
    sim.need_tool("verilator")
    directory = os.path.join(work, "replay")
    sources = [os.path.join(ROOT, "rtl", "eland_pkg.sv"), os.path.join(ROOT, "tb", "eland_model_pkg.sv"),
               os.path.join(ROOT, "tb", "eland_slice_model_pkg.sv"), os.path.join(ROOT, "tb", f"{REPLAY}.sv")]
    for source in sources:
        sim.need_file(source, "model source")
    command = ["verilator", "--binary", "-j", str(threads), "--top-module", REPLAY, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--Mdir", directory, "-o", REPLAY, *sources]
    code, text, seconds = sim.run(command, os.path.join(work, "verilator.log"), timeout)
    binary = os.path.join(directory, REPLAY)
    if code != 0 or not os.path.isfile(binary):
        sim.fail(f"verilator could not build the model replay (log {os.path.relpath(work, ROOT)}/verilator.log)")
    code, text, seconds = sim.run([binary, f"+trace={trace}"], os.path.join(work, "replay.log"), timeout)
    sim.say(f"reference model replayed in {seconds:.0f} s (log {os.path.relpath(work, ROOT)}/replay.log)")
    for line in text.splitlines():
        if line.startswith(("model:", "MODEL", "POWER-DOWN")):
            sim.say(line)
    words = re.search(r"^MODEL WORDS (\d+)$", text, re.M)
    passed = code == 0 and "MODEL PASS" in text and "POWER-DOWN FAIL" not in text and words is not None
    return passed, int(words.group(1)) if words else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "slice"], default="tile")
    parser.add_argument("--tile-netlist", help="default: written from the tile's final database")
    parser.add_argument("--slice-netlist", help="default: the slice's final netlist")
    parser.add_argument("--case", help="a clamp bypassed in a copy; the bench must then fail")
    parser.add_argument("--build", default="build", help="build folder of the grade, from the root")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks_sim/power_down"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, help="seconds for each tool; default 1800 for the tile, 5400 for the slice")
    args = parser.parse_args()

    level = args.level
    timeout = args.timeout or (1800 if level == "tile" else 5400)
    work = os.path.join(args.work, ("case" if level == "tile" else "slice_case") if args.case else level)
    os.makedirs(work, exist_ok=True)
    models = sim.read_kit_models()
    if level == "tile":
        paths = [sim.need_file(args.tile_netlist or tile_from_database(args.build, work, args.threads), "tile netlist")]
        top = "eland_tile"
    else:
        paths = list(slice_netlists(args, work))
        top = "eland_rt"
    sim.say("netlists: " + " with ".join(os.path.relpath(path, ROOT) for path in reversed(paths)))
    modules = sim.read_netlists(paths)
    if top not in modules or "eland_tile" not in modules:
        sim.fail(f"the netlists do not define both {top} and eland_tile")
    if not args.tile_netlist:
        same_instances(modules, os.path.join(ROOT, args.build, "tile/results/6_final.v"))
    design = sim.Design(modules, top, models)
    if args.case:
        plant_bypass(modules, design, args.case, level)
        design = sim.Design(modules, top, models)

    bench = BENCHES[level]
    by_supply = any(cell["pins"].get("VDD", ("",))[0] == "supply" for cell in design.cells)
    include = os.path.join(work, "power_down_cells.vh")
    xb_cells, states, checked, always_on = write_domain_include(design, include, f"{bench}.dut")
    named = [cell for cell in xb_cells
             if any(re.split(r"[/.]", part)[0] in sim.XB_UNITS for part in cell["path"])]
    sim.say(f"VDD_XB cells with outputs, found by {'supply pin' if by_supply else 'unit name'}: {len(xb_cells)} "
            f"({len(named)} in {', '.join(sim.XB_UNITS)}, {len(xb_cells) - len(named)} others), "
            f"{len(states)} flops and latches losing their state")
    if by_supply:
        strays = [cell for cell in design.cells if not sim.xb_cell(cell) and cell["pins"]
                  and any(re.split(r"[/.]", part)[0] in sim.XB_UNITS for part in cell["path"])]
        if strays:
            sim.say(f"cells of the VDD_XB units on VDD, treated as always-on: {len(strays)} "
                    f"(first {'/'.join(strays[0]['path'])})")
    if level == "slice":
        tiles = sorted({cell["path"][0] for cell in xb_cells})
        ring = [cell for cell in always_on if re.fullmatch(r"u_tile\d", cell["path"][0])]
        sim.say(f"VDD_XB cells in {len(tiles)} tiles ({', '.join(tiles)}); always-on flops and clock gates: "
                f"{len(ring)} in the tiles' rings, {len(always_on) - len(ring)} of the slice")
    sim.say(f"always-on flop and clock gate inputs checked: {len(checked)}")

    netlist = os.path.join(work, "netlist_sim.v")
    cells = os.path.join(work, "cells_sim.v")
    used = sim.write_simulation_netlist(modules, models, netlist)
    sim.write_cell_views(models, used, cells)
    bench_file = sim.need_file(os.path.join(ROOT, "tb", f"{bench}.sv"), "bench")
    sources = [os.path.join(ROOT, "rtl", "eland_pkg.sv"), bench_file, netlist, cells, *sim.kit_files()]
    image = os.path.join(work, "power_down.vvp")
    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    started = time.time()
    scan = modules[top].ranges.get("scan_out")
    chains = abs(scan[0] - scan[1]) + 1 if scan else 1
    defines = [f"POWER_DOWN_CELLS=\"{include}\"", f"POWER_DOWN_TRACE=\"{trace}\"", f"POWER_DOWN_SCAN_CHAINS={chains}"]
    seconds = sim.icarus(sources, [bench], image, os.path.join(work, "iverilog.log"), defines, False, timeout)
    sim.say(f"compiled in {seconds:.0f} s")
    code, text, seconds = sim.simulate(image, os.path.join(work, "vvp.log"), timeout)
    sim.say(f"simulated in {seconds:.0f} s (log {os.path.relpath(os.path.join(work, 'vvp.log'), ROOT)})")
    for line in text.splitlines():
        if line.startswith(("POWER-DOWN", "figures", "core reset")):
            sim.say(line)
    passed = code == 0 and "POWER-DOWN PASS" in text and "POWER-DOWN FAIL" not in text
    # a case counts as caught only by an unknown, not by a mismatch of any other kind
    detected = bool(re.search(r"^POWER-DOWN FAIL: (unknown|always-on flop input)", text, re.M)) and "watchdog" not in text
    if args.case:
        if detected:
            sim.say(f"case detected: the bench fails with {os.path.relpath(args.case, ROOT)} planted")
            return 0
        sim.say(f"FAIL: the bench does not fail with {os.path.relpath(args.case, ROOT)} planted")
        return 1
    if "POWER-DOWN" not in text:
        sim.say("FAIL: the simulation ended without a verdict")
    cycles = re.search(r"^figures: (\d+) cycles", text, re.M)

    # the trace is judged even after a failure, so that every miss is listed
    model_passed, words = replay(work, sim.need_file(trace, "trace of the gate simulation"), args.threads, timeout)
    minutes = (time.time() - started) / 60
    verdict = "PASS" if passed and model_passed and cycles else "FAIL"
    sim.say(f"power-down {LEVELS[level]}: {verdict}, {int(cycles.group(1)) if cycles else 0:,} cycles, "
            f"{len(checked):,} always-on inputs checked, {words:,} words checked after power-up "
            f"({minutes:.0f} min)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sim.main_guard(main)
