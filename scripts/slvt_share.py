import argparse
import glob
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0
TILE = "eland_tile"
TILES = 8
VT_OF_LEF = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
UNCOUNTED_CLASSES = {"CORE WELLTAP", "CORE SPACER"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer"}


def kit_cells(lef_dir):
    """{master: (vt, lef class)} from the kit's cell LEFs."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))):
        vt = VT_OF_LEF[os.path.basename(path).split("_")[2]]
        master = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                    cells[master] = (vt, "CORE")
                elif fields[:1] == ["CLASS"] and master:
                    cells[master] = (vt, " ".join(fields[1:]).rstrip(" ;"))
                elif fields[:1] == ["END"] and fields[1:] == [master]:
                    master = None
    return cells


def read_netlist(path):
    """{module: Counter(master)} of a structural Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    unparsed = []
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        instances = Counter()
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in DECLARATIONS:
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(",
                                statement, flags=re.S)
            if instance:
                instances[instance.group(1)] += 1
            else:
                unparsed.append(f"{name}: {statement[:80]}")
        modules[name] = instances
    return modules, unparsed


def flatten(modules, top, cells, path):
    """Leaf kit masters under top, expanding the netlist's own modules."""
    leaves = Counter()
    unknown = Counter()
    for master, count in modules[top].items():
        if master == TILE:
            leaves[master] += count
        elif master in modules:
            inner, inner_unknown = flatten(modules, master, cells, path)
            for key, value in inner.items():
                leaves[key] += value * count
            for key, value in inner_unknown.items():
                unknown[key] += value * count
        elif master in cells:
            leaves[master] += count
        else:
            unknown[master] += count
    return leaves, unknown


def share(leaves, cells):
    by_vt = Counter()
    uncounted = 0
    for master, count in leaves.items():
        if master == TILE:
            continue
        vt, lef_class = cells[master]
        if lef_class in UNCOUNTED_CLASSES:
            uncounted += count
        else:
            by_vt[vt] += count
    return by_vt, uncounted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--slice", required=True, help="slice netlist, with the tiles as instances")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    options = parser.parse_args()

    failed = False
    for path in (options.tile, options.slice):
        if not os.path.isfile(path):
            print(f"FAIL: {path} missing; nothing counted")
            sys.exit(1)
    cells = kit_cells(options.lef_dir)
    if not cells:
        print(f"FAIL: no kit cell LEF in {options.lef_dir}; nothing counted")
        sys.exit(1)
    print(f"kit cells: {len(cells)} from {options.lef_dir}")

    figures = {}
    for level, path, top in (("tile", options.tile, TILE), ("slice", options.slice, "eland_rt")):
        modules, unparsed = read_netlist(path)
        if top not in modules:
            print(f"FAIL: {path} has no module {top}")
            sys.exit(1)
        leaves, unknown = flatten(modules, top, cells, path)
        if unparsed:
            print(f"FAIL: {path}: {len(unparsed)} statements unparsed, first: {unparsed[0]}")
            failed = True
        if unknown:
            print(f"FAIL: {path}: masters neither kit cells nor {TILE}: {dict(unknown.most_common(4))}")
            failed = True
        by_vt, uncounted = share(leaves, cells)
        figures[level] = (by_vt, leaves.get(TILE, 0))
        total = sum(by_vt.values())
        print(f"{level}: {path}: {total} cells (" + ", ".join(f"{vt} {by_vt[vt]}" for vt in VT_OF_LEF.values())
              + f"), {uncounted} tap, fill and decap cells not counted, {leaves.get(TILE, 0)} tiles")

    tile_vt, tile_in_tile = figures["tile"]
    slice_vt, tiles = figures["slice"]
    if tile_in_tile:
        print(f"FAIL: the tile netlist instantiates {TILE}")
        failed = True
    if tiles != TILES:
        print(f"FAIL: the slice netlist has {tiles} instances of {TILE}, expected {TILES}")
        failed = True

    total = Counter()
    for vt in VT_OF_LEF.values():
        total[vt] = slice_vt[vt] + tiles * tile_vt[vt]
    cell_count = sum(total.values())
    if cell_count == 0:
        print("FAIL: no cells counted")
        sys.exit(1)
    percent = 100.0 * total["SLVT"] / cell_count
    for level, by_vt in (("tile", tile_vt), ("slice's own", slice_vt)):
        count = sum(by_vt.values())
        print(f"SLVT share of the {level} cells: {100.0 * by_vt['SLVT'] / max(count, 1):.2f}% "
              f"({by_vt['SLVT']} of {count})")
    print(f"whole slice: {cell_count} cells, SLVT {total['SLVT']}, {percent:.2f}% (limit {LIMIT_PCT:.0f}%)")
    if percent > LIMIT_PCT:
        print(f"FAIL: SLVT share {percent:.2f}% over {LIMIT_PCT:.0f}%")
        failed = True
    if failed:
        print("SLVT share check: failed")
        sys.exit(1)
    print("SLVT share check: passed")


if __name__ == "__main__":
    main()
