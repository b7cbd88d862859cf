#!/usr/bin/env python3
# Channel widths of the top

# Run under openroad -python, which provides odb.

import argparse
import sys
from collections import defaultdict

import odb

LIMIT = 12.0
SLACK = 0.001


def say(message):
    print(f"top_channels: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Widths of the channels between the engines and to the die edges.")
    parser.add_argument("odb")
    parser.add_argument("--master", default="pfe_engine", help="block master placed in the rows")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--limit", type=float, default=LIMIT, help="widest channel in um")
    args = parser.parse_args()

    say(f"reading {args.odb}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, args.odb)
        block = database.getChip().getBlock()
    except Exception as error:
        say(f"cannot read {args.odb}: {error}")
        print("TOP CHANNELS FAIL: no database")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def um(value):
        return value / dbu

    # Group the engines into rows
    engines = [instance for instance in block.getInsts() if instance.getMaster().getName() == args.master]
    misses = []
    if len(engines) != args.copies:
        print(f"TOP CHANNELS FAIL: {len(engines)} instances of {args.master}, expected {args.copies}")
        sys.exit(1)
    unplaced = [instance.getName() for instance in engines if not instance.isPlaced()]
    if unplaced:
        print(f"TOP CHANNELS FAIL: {args.master} instances not placed: {', '.join(unplaced)}")
        sys.exit(1)
    rows = defaultdict(list)
    for instance in engines:
        rows[instance.getBBox().yMin()].append(instance)
    if len(rows) != args.rows:
        misses.append(f"engines stand in {len(rows)} rows, expected {args.rows}")
    say(f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {len(engines)} engines in {len(rows)} rows")

    channels = []

    # Channels along each row, from the west edge to the east edge
    for row_y, members in sorted(rows.items()):
        members.sort(key=lambda instance: instance.getBBox().xMin())
        names = [instance.getName() for instance in members]
        say(f"row at y {um(row_y):.3f} um: {', '.join(names)}")
        previous_name, previous_edge = "west edge", die.xMin()
        for instance in members:
            box = instance.getBBox()
            channels.append((f"{previous_name} to {instance.getName()}", box.xMin() - previous_edge))
            previous_name, previous_edge = instance.getName(), box.xMax()
        channels.append((f"{previous_name} to east edge", die.xMax() - previous_edge))
        tops = {instance.getBBox().yMax() for instance in members}
        if len(tops) != 1:
            misses.append(f"row at y {um(row_y):.3f} um has engines of different heights")

    # Channels across the rows, from the south edge to the north edge
    previous_name, previous_edge = "south edge", die.yMin()
    for index, (row_y, members) in enumerate(sorted(rows.items())):
        top = max(instance.getBBox().yMax() for instance in members)
        channels.append((f"{previous_name} to row {index}", row_y - previous_edge))
        previous_name, previous_edge = f"row {index}", top
    channels.append((f"{previous_name} to north edge", die.yMax() - previous_edge))

    # Judge every channel
    for name, width in channels:
        width_um = um(width)
        verdict = "ok"
        if width <= 0:
            verdict = "overlap" if width < 0 else "closed"
            misses.append(f"{name}: {width_um:.3f} um, the engines touch or overlap")
        elif width_um > args.limit + SLACK:
            verdict = "too wide"
            misses.append(f"{name}: {width_um:.3f} um, over {args.limit:g} um")
        say(f"channel {name}: {width_um:.3f} um {verdict}")

    if misses:
        print(f"TOP CHANNELS FAIL: {len(misses)} misses, first: {misses[0]}")
        sys.exit(1)
    widest = max(um(width) for _, width in channels)
    print(f"TOP CHANNELS PASS: {len(channels)} channels, the widest {widest:.3f} um, limit {args.limit:g} um")


if __name__ == "__main__":
    main()
