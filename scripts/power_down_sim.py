#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as sim  # noqa: E402
from scan_shift_sim import latest_netlist, plant_site  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCOPE = "power_down_tb.dut"
REPORT_LIMIT = 8


# A dark domain: every output of a VDD_XB cell is forced unknown, and every
# VDD_XB flop and latch is given an unknown state by a change on its kit
# model's timing-violation input, so that power-up starts from unknown
# contents and not from the values held before the force.
def flop_state(cell):
    return f"{sim.model_reference(SCOPE, cell)}.notifier"


def write_domain_include(design, path):
    xb_cells = [cell for cell in design.cells if sim.xb_cell(cell)
                and any(direction == "output" for direction, _ in cell["pins"].values())]
    forced = []
    for cell in xb_cells:
        for pin, (direction, _) in cell["pins"].items():
            if direction == "output":
                forced.append(f"{sim.reference(SCOPE, cell['path'])}.{pin}")
    states = [flop_state(cell) for cell in xb_cells if sim.is_state_cell(design, cell)]
    lost = [f"{sim.reference(SCOPE, cell['path'])}.{pin}" for cell in xb_cells
            if sim.is_state_cell(design, cell) and not sim.is_clock_gate(cell["cell"])
            for pin, (direction, _) in cell["pins"].items() if direction == "output"]
    checked = []
    for cell in design.cells:
        if sim.xb_cell(cell) or not sim.is_state_cell(design, cell):
            continue
        for pin, (direction, _) in cell["pins"].items():
            if direction == "input":
                name = "/".join(cell["path"]) + "/" + pin
                checked.append((f"{sim.reference(SCOPE, cell['path'])}.{pin}", name.replace("\\", "/")))
    if not forced or not checked:
        sim.fail(f"{len(forced)} VDD_XB outputs and {len(checked)} always-on flop inputs found")
    lines = [f"localparam int FORCED_CELLS = {len(xb_cells)};",
             f"localparam int CHECKED_PINS = {len(checked)};",
             "",
             "task automatic lose_domain();"]
    lines += [f"  force {signal} = 1'bx;" for signal in forced]
    lines += [f"  {state} = {state} === 1'b0;" for state in states]
    lines += ["endtask", "", "task automatic restore_domain();"]
    lines += [f"  release {signal};" for signal in forced]
    lines += ["endtask", "", "function automatic logic domain_contents_lost();",
              "  return {" + ",\n    ".join(lost) + "} === {" + str(len(lost)) + "{1'bx}};",
              "endfunction", "", "function automatic logic always_on_inputs_known();",
              "  return ^{" + ",\n    ".join(signal for signal, _ in checked) + "} !== 1'bx;",
              "endfunction", "", "task automatic report_always_on_inputs();", "  integer shown;", "  shown = 0;"]
    for signal, name in checked:
        lines.append(f"  if (shown < {REPORT_LIMIT} && {signal} !== 1'b0 && {signal} !== 1'b1) begin")
        lines.append(f"    $display(\"POWER-DOWN FAIL: always-on flop input {name} is %b in cycle %0d (%0s)\", "
                     f"{signal}, cycle, powered ? \"powered\" : \"dark\");")
        lines.append("    shown = shown + 1;")
        lines.append("  end")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return xb_cells, states, checked


def plant_bypass(modules, design, case_path):
    """Replaces the case's clamp by a buffer from its data input."""
    with open(sim.need_file(case_path, "case")) as handle:
        text = handle.read()
    match = re.search(r"^bypass clamp (\S+)", text, re.M)
    if not match:
        sim.fail(f"case {case_path} has no line 'bypass clamp NAME'")
    wanted = match.group(1)
    candidates = [cell for cell in design.cells
                  if cell["base"].startswith("AND2") and any(wanted + "." in part or part.startswith(wanted + "/")
                                                             or part == wanted for part in cell["path"])]
    if len(candidates) != 1:
        sim.fail(f"case clamp {wanted} matches {len(candidates)} AND cells")
    path = candidates[0]["path"]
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", help="default: from the latest tile database")
    parser.add_argument("--case", help="a clamp bypassed in a copy; the bench must then fail")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks_sim/power_down"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = os.path.join(args.work, "case" if args.case else "tile")
    os.makedirs(work, exist_ok=True)
    models = sim.read_kit_models()
    netlist_path = args.tile_netlist or latest_netlist("tile", work, args.threads)
    sim.say(f"netlist: {os.path.relpath(sim.need_file(netlist_path, 'tile netlist'), ROOT)}")
    modules = sim.read_netlists([netlist_path])
    design = sim.Design(modules, "eland_tile", models)
    if args.case:
        plant_bypass(modules, design, args.case)
        design = sim.Design(modules, "eland_tile", models)

    by_supply = any(cell["pins"].get("VDD", ("",))[0] == "supply" for cell in design.cells)
    include = os.path.join(work, "power_down_cells.vh")
    xb_cells, states, checked = write_domain_include(design, include)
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
    sim.say(f"always-on flop and clock gate inputs checked: {len(checked)}")

    netlist = os.path.join(work, "netlist_sim.v")
    cells = os.path.join(work, "cells_sim.v")
    used = sim.write_simulation_netlist(modules, models, netlist)
    sim.write_cell_views(models, used, cells)
    bench = sim.need_file(os.path.join(ROOT, "tests", "cases", "power_down_tb.sv"), "bench")
    sources = [os.path.join(ROOT, "rtl", "eland_pkg.sv"), bench, netlist, cells, *sim.kit_files()]
    image = os.path.join(work, "power_down.vvp")
    seconds = sim.icarus(sources, ["power_down_tb"], image, os.path.join(work, "iverilog.log"),
                         [f"POWER_DOWN_CELLS=\"{include}\""], False, args.timeout)
    sim.say(f"compiled in {seconds:.0f} s")
    code, text, seconds = sim.simulate(image, os.path.join(work, "vvp.log"), args.timeout)
    sim.say(f"simulated in {seconds:.0f} s (log {os.path.relpath(os.path.join(work, 'vvp.log'), ROOT)})")
    for line in text.splitlines():
        if line.startswith(("POWER-DOWN", "off phases")):
            sim.say(line)
    passed = code == 0 and "POWER-DOWN PASS" in text and "POWER-DOWN FAIL" not in text
    detected = "POWER-DOWN FAIL" in text and "watchdog" not in text
    if args.case:
        if detected:
            sim.say(f"case detected: the bench fails with {os.path.relpath(args.case, ROOT)} planted")
            return 0
        sim.say(f"FAIL: the bench does not fail with {os.path.relpath(args.case, ROOT)} planted")
        return 1
    if passed:
        sim.say("power-down: PASS")
        return 0
    if "POWER-DOWN" not in text:
        sim.say("FAIL: the simulation ended without a verdict")
    sim.say("FAIL: power-down")
    return 1


if __name__ == "__main__":
    sim.main_guard(main)
