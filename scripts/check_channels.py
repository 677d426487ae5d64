import argparse
import os
import sys

import odb

TARGET_PCT = 52.0
CORE_TOLERANCE = 1.0
REGION_TOLERANCE = 2.0
REGION_SPREAD = 5.0
CHANNEL_LIMIT_UM = 10.0
TILE = "eland_tile"
TILES = 8
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

failures = []


def check(ok, message):
    print(("pass: " if ok else "FAIL: ") + message)
    if not ok:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        print(f"FAIL: {path} holds no design")
        sys.exit(1)
    return db.getChip().getBlock()


def area(box):
    return float(box.dx()) * box.dy()


def inside(box, fence):
    return (box.xMin() >= fence.xMin() and box.xMax() <= fence.xMax()
            and box.yMin() >= fence.yMin() and box.yMax() <= fence.yMax())


def utilisation(block):
    """Cell area of the fence group and of the rest over their rows, and of all over the core, in %."""
    region = block.findRegion("XB")
    group = block.findGroup("XB")
    if region is None or group is None or not region.getBoundaries():
        print(f"FAIL: {block.getName()} has no XB fence")
        sys.exit(1)
    fence = region.getBoundaries()[0]
    fence_rows = ring_rows = 0.0
    for row in block.getRows():
        if inside(row.getBBox(), fence):
            fence_rows += area(row.getBBox())
        else:
            ring_rows += area(row.getBBox())
    fence_cells = ring_cells = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith(PHYSICAL):
            continue
        if not inst.isPlaced():
            unplaced += 1
        cell = float(master.getWidth()) * master.getHeight()
        if inst.getGroup() is not None and inst.getGroup().getName() == group.getName():
            fence_cells += cell
        else:
            ring_cells += cell
    core = area(block.getCoreArea())
    return (100 * (fence_cells + ring_cells) / core, 100 * fence_cells / fence_rows,
            100 * ring_cells / ring_rows, unplaced)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-start", required=True, help="tile database before timing repair")
    parser.add_argument("--tile-end", required=True, help="placed tile database")
    parser.add_argument("--slice", required=True, help="slice database")
    parser.add_argument("--case", help="Python damage applied to the slice database before the check")
    options = parser.parse_args()

    for path in (options.tile_start, options.tile_end, options.slice):
        if not os.path.isfile(path):
            print(f"FAIL: {path} missing; nothing checked")
            sys.exit(1)
    print(f"tile at the start {options.tile_start}, after placement {options.tile_end}, slice {options.slice}")

    # tile
    start = load(options.tile_start)
    end = load(options.tile_end)
    dbu = start.getDbUnitsPerMicron()
    core = end.getCoreArea()
    row_height = end.getRows()[0].getSite().getHeight()
    check(abs(core.dx() - core.dy()) <= row_height,
          f"tile core square within one row: {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")
    core_pct, fence_pct, ring_pct, unplaced = utilisation(start)
    check(abs(core_pct - TARGET_PCT) <= CORE_TOLERANCE,
          f"tile core starts at {core_pct:.1f}%, {TARGET_PCT:.0f} +- {CORE_TOLERANCE:.0f}")
    check(abs(fence_pct - TARGET_PCT) <= REGION_TOLERANCE,
          f"fence starts at {fence_pct:.1f}%, {TARGET_PCT:.0f} +- {REGION_TOLERANCE:.0f}")
    check(abs(ring_pct - TARGET_PCT) <= REGION_TOLERANCE,
          f"ring starts at {ring_pct:.1f}%, {TARGET_PCT:.0f} +- {REGION_TOLERANCE:.0f}")
    check(unplaced == 0, f"every cell of the starting tile placed ({unplaced} not)")
    core_pct, fence_pct, ring_pct, unplaced = utilisation(end)
    check(abs(fence_pct - ring_pct) <= REGION_SPREAD,
          f"after placement fence {fence_pct:.1f}% and ring {ring_pct:.1f}% within {REGION_SPREAD:.0f} points"
          f" (core {core_pct:.1f}%)")
    check(unplaced == 0, f"every cell of the placed tile placed ({unplaced} not)")

    # slice channels
    block = load(options.slice)
    if options.case:
        print(f"damage: {options.case}")
        exec(open(options.case).read(), {"block": block, "odb": odb})
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE),
                   key=lambda inst: inst.getBBox().yMin())
    check(len(tiles) == TILES, f"{len(tiles)} tiles in the slice, {TILES} expected")
    if not tiles:
        sys.exit(1)
    check(all(t.getOrient() == "R0" for t in tiles), "every tile in R0 ("
          + ", ".join(f"{t.getName()} {t.getOrient()}" for t in tiles if t.getOrient() != "R0") + ")")
    columns = {(t.getBBox().xMin(), t.getBBox().xMax()) for t in tiles}
    check(len(columns) == 1, f"tiles in one column ({len(columns)} x extents)")
    check(all(t.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED", "COVER") for t in tiles), "every tile placed")

    channels = []
    for tile in tiles:
        box = tile.getBBox()
        channels.append((f"west of {tile.getName()}", (box.xMin() - die.xMin()) / dbu))
        channels.append((f"east of {tile.getName()}", (die.xMax() - box.xMax()) / dbu))
    for lower, upper in zip(tiles, tiles[1:]):
        channels.append((f"{lower.getName()} to {upper.getName()}",
                         (upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu))
    for name, width in channels:
        print(f"channel {name}: {width:.3f} um")
    wide = [f"{name} {width:.3f} um" for name, width in channels if width > CHANNEL_LIMIT_UM]
    negative = [f"{name} {width:.3f} um" for name, width in channels if width < 0]
    check(not wide, f"every channel at most {CHANNEL_LIMIT_UM:.0f} um, widest "
          f"{max(width for _, width in channels):.3f} um ({len(wide)} over: {wide[:3]})")
    check(not negative, f"no tile overlaps another or the edge ({negative[:3]})")
    print(f"end regions, not channels: south {(tiles[0].getBBox().yMin() - die.yMin()) / dbu:.3f} um, "
          f"north {(die.yMax() - tiles[-1].getBBox().yMax()) / dbu:.3f} um")

    if failures:
        print(f"channel check: {len(failures)} failed")
        sys.exit(1)
    print("channel check: all passed")


if __name__ == "__main__":
    main()
