"""Windows that sign-off's DRC drew in one or more runs, and their union.

Each run's drc folder holds one GDS a window, with every shape near the
window written whole. The extents of the metal and via layers from M1 to
M6 overlap only about the window, so the centre of that overlap, to the
micron, names the window.
"""
import argparse
import glob
import os
import sys

import klayout.db as kdb

# GDS layers of M1 to M6 and V1 to V5 in the kit's layer map
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60}


def windows(folder):
    found = set()
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"no window GDS in {folder}")
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        overlap = None
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in ROUTING_LAYERS:
                continue
            box = top.dbbox_per_layer(index)
            if not box.empty():
                overlap = box if overlap is None else overlap & box
        if overlap is None or overlap.empty():
            sys.exit(f"{path}: no overlap of its layers")
        found.add((round(overlap.center().x), round(overlap.center().y)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    options = parser.parse_args()
    union = set()
    for folder in options.folders:
        drawn = windows(folder)
        union |= drawn
        print(f"{folder}: {len(drawn)} windows")
    print(f"union: {len(union)} of {options.total} windows ({100.0 * len(union) / options.total:.0f}%)")


if __name__ == "__main__":
    main()
