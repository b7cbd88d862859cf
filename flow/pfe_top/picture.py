#!/usr/bin/env python3
"""Placed top picture."""

import argparse
import struct
import zlib

import odb

SCALE = 2
COLOURS = {
    "background": (16, 16, 24),
    "row": (32, 32, 44),
    "engine": (110, 110, 122),
    "pin_edge": (240, 200, 40),
    "flop": (70, 130, 230),
    "gate": (230, 60, 200),
    "buffer": (60, 200, 90),
    "logic": (200, 200, 200),
    "pin": (255, 60, 60),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("png")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() * SCALE // dbu + 1
    height = die.dy() * SCALE // dbu + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    # Fill a box given in database units, north up
    def fill(x_min, y_min, x_max, y_max, colour):
        left = max(0, x_min * SCALE // dbu)
        right = min(width, max(left + 1, x_max * SCALE // dbu))
        top = max(0, height - max(y_max * SCALE // dbu, y_min * SCALE // dbu + 1))
        bottom = min(height, height - y_min * SCALE // dbu)
        span = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + len(span)] = span

    # Draw the rows
    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["row"])

    # Draw the engines with their pin edge, which faces the spine
    counts = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["engine"])
        edge = box.yMax() - dbu * 2 if inst.getOrient() in ("MX", "R180") else box.yMin()
        fill(box.xMin(), edge, box.xMax(), edge + dbu * 2, COLOURS["pin_edge"])
        counts["engine"] = counts.get("engine", 0) + 1

    # Draw the cells by kind
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        if name.startswith(("SDF", "DFF")):
            kind = "flop"
        elif name.startswith("ICG"):
            kind = "gate"
        elif name.startswith(("BUF", "HB")):
            kind = "buffer"
        else:
            kind = "logic"
        counts[kind] = counts.get(kind, 0) + 1
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS[kind])

    # Draw the pins
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                fill(box.xMin() - dbu, box.yMin() - dbu, box.xMax() + dbu, box.yMax() + dbu, COLOURS["pin"])

    write_png(args.png, width, height, pixels)
    print(f"picture: wrote {args.png}, {width} x {height} pixels, cells {counts}", flush=True)


if __name__ == "__main__":
    main()
