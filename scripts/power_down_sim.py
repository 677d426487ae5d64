#!/usr/bin/env python3
import argparse
import copy
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as sim  # noqa: E402
from scan_shift_sim import latest_netlist, plant_site  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCHES = {"tile": "power_down_tb", "slice": "power_down_slice_tb"}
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
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return xb_cells, states, checked, always_on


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
    VDD_XB cells are known by supply, and the slice's final netlist, or its
    synthesised one while the slice flow has not finished."""
    if args.tile_netlist:
        tile = args.tile_netlist
    else:
        tile = sim.odb_to_verilog(os.path.join(ROOT, "build/tile/results/6_final.odb"),
                                  os.path.join(work, "tile_6_final.v"), args.threads)
    final = os.path.join(ROOT, "build/slice/results/6_final.v")
    if args.slice_netlist:
        top = args.slice_netlist
    elif os.path.isfile(final):
        top = final
    else:
        top = os.path.join(ROOT, "build/slice/results/1_synth.v")
        sim.say(f"no final slice netlist ({os.path.relpath(final, ROOT)}); the synthesised one is used")
    return sim.need_file(tile, "tile netlist"), sim.need_file(top, "slice netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "slice"], default="tile")
    parser.add_argument("--tile-netlist", help="default: the latest tile database, the final one for the slice")
    parser.add_argument("--slice-netlist", help="default: the final slice netlist, else the synthesised one")
    parser.add_argument("--case", help="a clamp bypassed in a copy; the bench must then fail")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks_sim/power_down"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, help="seconds for each tool; default 900 for the tile, 2400 for the slice")
    args = parser.parse_args()

    level = args.level
    timeout = args.timeout or (900 if level == "tile" else 2400)
    work = os.path.join(args.work, ("case" if level == "tile" else "slice_case") if args.case else level)
    os.makedirs(work, exist_ok=True)
    models = sim.read_kit_models()
    if level == "tile":
        paths = [args.tile_netlist or latest_netlist("tile", work, args.threads)]
        sim.say(f"netlist: {os.path.relpath(sim.need_file(paths[0], 'tile netlist'), ROOT)}")
        top = "eland_tile"
    else:
        paths = list(slice_netlists(args, work))
        sim.say("netlists: " + " with ".join(os.path.relpath(path, ROOT) for path in reversed(paths)))
        top = "eland_rt"
    modules = sim.read_netlists(paths)
    if top not in modules or "eland_tile" not in modules:
        sim.fail(f"the netlists do not define both {top} and eland_tile")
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
    bench_file = sim.need_file(os.path.join(ROOT, "tests", "cases", f"{bench}.sv"), "bench")
    sources = [os.path.join(ROOT, "rtl", "eland_pkg.sv"), bench_file, netlist, cells, *sim.kit_files()]
    image = os.path.join(work, "power_down.vvp")
    seconds = sim.icarus(sources, [bench], image, os.path.join(work, "iverilog.log"),
                         [f"POWER_DOWN_CELLS=\"{include}\""], False, timeout)
    sim.say(f"compiled in {seconds:.0f} s")
    code, text, seconds = sim.simulate(image, os.path.join(work, "vvp.log"), timeout)
    sim.say(f"simulated in {seconds:.0f} s (log {os.path.relpath(os.path.join(work, 'vvp.log'), ROOT)})")
    for line in text.splitlines():
        if line.startswith(("POWER-DOWN", "off phases", "figures")):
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
    if passed:
        final = level == "tile" or os.path.basename(paths[-1]) == "6_final.v"
        sim.say(f"power-down {level}: PASS" + ("" if final else
                                               f" on {os.path.relpath(paths[-1], ROOT)}, not the final slice netlist"))
        return 0
    if "POWER-DOWN" not in text:
        sim.say("FAIL: the simulation ended without a verdict")
    sim.say(f"FAIL: power-down {level}")
    return 1


if __name__ == "__main__":
    sim.main_guard(main)
