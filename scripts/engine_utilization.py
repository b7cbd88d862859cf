#!/usr/bin/env python3
# Engine utilization on the final layout

# Run under openroad -python, which provides odb.

import argparse
import sys

import odb

# The outline is sized to 53% of the core from the scan netlist's cells, taps
# and macros, and the core is then snapped to the row and site grid, which
# moves the figure by less than 0.5 point. Only the clock tree, hold buffers
# and repair add area after that. The macros fill 43 of the 53 points, so a
# quarter more cell area than the scan netlist's 2,944 um2 adds 2.5 points.
TARGET = 53.0
BELOW = 0.5
ABOVE = 2.5


def say(message):
    print(f"engine_utilization: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Utilization of the engine's final layout.")
    parser.add_argument("odb")
    parser.add_argument("--target", type=float, default=TARGET)
    parser.add_argument("--below", type=float, default=BELOW, help="points allowed below the target")
    parser.add_argument("--above", type=float, default=ABOVE, help="points allowed above the target")
    args = parser.parse_args()

    say(f"reading {args.odb}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, args.odb)
        block = database.getChip().getBlock()
    except Exception as error:
        say(f"cannot read {args.odb}: {error}")
        print("UTILIZATION FAIL: no database")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()

    # Sum cells, taps and macros, leaving fill and decap out
    core = block.getCoreArea()
    core_area = core.dx() / dbu * core.dy() / dbu
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    unplaced = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() / dbu * master.getHeight() / dbu
        name = master.getName()
        if not instance.isPlaced():
            unplaced += 1
        if master.isBlock():
            areas["macros"] += area
        elif master.isFiller() or name.startswith(("FILLER", "DECAP")):
            areas["fill"] += area
        elif master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            areas["taps"] += area
        else:
            areas["cells"] += area
    if core_area <= 0 or areas["cells"] == 0:
        print(f"UTILIZATION FAIL: {args.odb} has no core or no cells")
        sys.exit(1)
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100 * used / core_area
    say(f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um = {core_area:,.0f} um2")
    say(f"cells {areas['cells']:,.0f} um2, taps {areas['taps']:,.0f} um2, macros {areas['macros']:,.0f} um2, "
        f"fill and decap {areas['fill']:,.0f} um2 (not counted)")

    low, high = args.target - args.below, args.target + args.above
    if unplaced:
        print(f"UTILIZATION FAIL: {unplaced} instances are not placed in {args.odb}")
        sys.exit(1)
    if not low <= utilization <= high:
        print(f"UTILIZATION FAIL: {utilization:.2f}% of the core, outside {low:g}% to {high:g}% (target {args.target:g}%)")
        sys.exit(1)
    print(f"UTILIZATION PASS: {utilization:.2f}% of the core, within {low:g}% to {high:g}% (target {args.target:g}%)")


if __name__ == "__main__":
    main()
