#!/usr/bin/env python3
# Reserved M6 bands of the engine

# Run under openroad -python, which provides odb.

import argparse
import re
import sys
from pathlib import Path

import odb

# Bands for the top's buses: in every period of 168 M6 tracks, counted from
# the first track, the upper 56 are kept free of every engine shape.
LAYER = "M6"
PITCH_NM = 64
PERIOD_TRACKS = 168
BAND_TRACKS = 56

misses = []


def say(message):
    print(f"m6_bands: {message}", flush=True)


def miss(message):
    misses.append(message)
    say(f"miss: {message}")


def give_up(message):
    say(message)
    print(f"M6 BANDS FAIL: {message}")
    sys.exit(1)


def band_ranges(block, layer):
    grid = block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsY() != 1:
        give_up(f"no single horizontal {LAYER} track pattern in the database")
    origin, count, step = grid.getGridPatternY(0)
    die = block.getDieArea()
    if step != PITCH_NM * block.getDbUnitsPerMicron() // 1000:
        give_up(f"{LAYER} track pitch is {step} database units, not {PITCH_NM} nm")
    if not die.yMin() <= origin < die.yMin() + step:
        give_up(f"the first {LAYER} track at {origin} is not within one pitch of the die edge {die.yMin()}")
    ranges = []
    first = PERIOD_TRACKS - BAND_TRACKS
    period = 0
    while first + period * PERIOD_TRACKS < count:
        low = origin + (period * PERIOD_TRACKS + first) * step - step // 2
        high = min(origin + (period * PERIOD_TRACKS + PERIOD_TRACKS - 1) * step + step // 2, die.yMax())
        ranges.append((low, high))
        period += 1
    return ranges


def overlapping(ranges, low, high):
    return [index for index, (band_low, band_high) in enumerate(ranges) if high > band_low and low < band_high]


def via_layers(shape):
    via = shape.getTechVia() or shape.getVia()
    if via is None:
        return set()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def check_database(block, ranges, dbu):
    def um(value):
        return f"{value / dbu:.3f}"

    # Signal and clock wires, and their vias
    counted = {"wire": 0, "via": 0}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    if LAYER not in via_layers(shape):
                        continue
                    counted["via"] += 1
                    kind = "via"
                else:
                    if item.layer is None or item.layer.getName() != LAYER:
                        continue
                    counted["wire"] += 1
                    kind = "wire"
                bands = overlapping(ranges, shape.yMin(), shape.yMax())
                if bands:
                    miss(f"{net.getSigType().lower()} {kind} of {net.getName()} at y {um(shape.yMin())} to {um(shape.yMax())} um in band {bands[0]}")
    say(f"{counted['wire']} {LAYER} wire shapes and {counted['via']} vias to {LAYER} on signal and clock nets")

    # Supply straps and their vias
    straps = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via is None or LAYER not in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                        continue
                elif box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
                    continue
                straps += 1
                bands = overlapping(ranges, box.yMin(), box.yMax())
                if bands:
                    miss(f"supply shape of {net.getName()} at y {um(box.yMin())} to {um(box.yMax())} um in band {bands[0]}")
    say(f"{straps} {LAYER} supply shapes")

    # Pins
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                    bands = overlapping(ranges, box.yMin(), box.yMax())
                    if bands:
                        miss(f"pin {term.getName()} at y {um(box.yMin())} um in band {bands[0]}")

    # Obstructions of placed masters
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isBlock():
            continue
        transform = instance.getTransform()
        for obstruction in master.getObstructions():
            if obstruction.getTechLayer() is None or obstruction.getTechLayer().getName() != LAYER:
                continue
            box = odb.Rect(obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax())
            transform.apply(box)
            bands = overlapping(ranges, box.yMin(), box.yMax())
            if bands:
                miss(f"{LAYER} obstruction of {instance.getName()} ({master.getName()}) in band {bands[0]}")

    # Block obstructions
    # The flow reserves each band with an obstruction that spans the die, so
    # the router keeps out. That reservation is expected; any other M6
    # obstruction in a band is a miss.
    die = block.getDieArea()
    reserved = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
            continue
        bands = overlapping(ranges, box.yMin(), box.yMax())
        exact = [index for index in bands
                 if (box.yMin(), box.yMax()) == ranges[index] and box.xMin() <= die.xMin() and box.xMax() >= die.xMax()]
        if bands and exact == bands and len(bands) == 1:
            reserved.add(bands[0])
        elif bands:
            miss(f"{LAYER} obstruction at y {um(box.yMin())} to {um(box.yMax())} um covers part of band {bands[0]}")
    say(f"{len(reserved)} of {len(ranges)} bands carry the routing reservation")


def check_abstract(path, ranges, block, dbu):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        give_up(f"{path} has no SIZE")
    die = block.getDieArea()
    width, height = round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)
    if (width, height) != (die.dx(), die.dy()):
        give_up(f"{path} is {size.group(1)} x {size.group(2)} um, the database {die.dx() / dbu} x {die.dy() / dbu} um")
    if re.search(r"^\s*ORIGIN\s", text, re.M) and not re.search(r"^\s*ORIGIN\s+0(\.0*)?\s+0(\.0*)?\s*;", text, re.M):
        give_up(f"{path} has an ORIGIN other than 0 0")
    shifted = [(low - die.yMin(), high - die.yMin()) for low, high in ranges]

    # Walk the pins and the obstructions layer by layer
    section = None
    layer = None
    checked = 0
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "PIN":
            section = f"pin {words[1]}"
        elif head == "OBS":
            section = "obstruction"
        elif head == "END" and len(words) > 1 and section and section.startswith("pin") and words[1] == section[4:]:
            section = None
        elif head == "LAYER":
            layer = words[1]
        elif head in ("RECT", "POLYGON") and section and layer == LAYER:
            values = [word for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
            if head == "RECT" and words[1] == "MASK":
                values = values[1:]
            try:
                numbers = [round(float(word) * dbu) for word in values]
            except ValueError:
                give_up(f"{path} line {number} cannot be read: {line.strip()}")
            if len(numbers) < 4 or len(numbers) % 2:
                give_up(f"{path} line {number} cannot be read: {line.strip()}")
            ys = numbers[1::2]
            checked += 1
            bands = overlapping(shifted, min(ys), max(ys))
            if bands:
                miss(f"abstract {section} on {LAYER} at y {min(ys) / dbu:.3f} to {max(ys) / dbu:.3f} um covers band {bands[0]} "
                     f"(line {number})")
        elif head in ("PATH", "VIA") and section and layer == LAYER:
            give_up(f"{path} line {number}: a {head} on {LAYER} is not read by this check")
    say(f"{checked} {LAYER} shapes in the abstract {path}")


def main():
    parser = argparse.ArgumentParser(description="The reserved M6 bands in the engine's database and abstract.")
    parser.add_argument("odb", help="final engine database")
    parser.add_argument("--lef", help="engine abstract that the top reads")
    args = parser.parse_args()

    for path in [args.odb] + ([args.lef] if args.lef else []):
        if not Path(path).is_file():
            give_up(f"no such file {path}")
    say(f"reading {args.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layer = database.getTech().findLayer(LAYER)
    if layer is None or layer.getDirection() != "HORIZONTAL":
        give_up(f"{LAYER} is missing or not horizontal")
    ranges = band_ranges(block, layer)
    say(f"{len(ranges)} bands of {BAND_TRACKS} tracks every {PERIOD_TRACKS} tracks, the first at y "
        f"{ranges[0][0] / dbu:.3f} to {ranges[0][1] / dbu:.3f} um")

    check_database(block, ranges, dbu)
    if args.lef:
        check_abstract(args.lef, ranges, block, dbu)

    scope = f"{Path(args.odb).name}" + (f" and {Path(args.lef).name}" if args.lef else "")
    if misses:
        print(f"M6 BANDS FAIL: {len(misses)} shapes in the reserved bands of {scope}, first: {misses[0]}")
        sys.exit(1)
    print(f"M6 BANDS PASS: {len(ranges)} bands free in {scope}")


if __name__ == "__main__":
    main()
