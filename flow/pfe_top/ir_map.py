#!/usr/bin/env python3
# Grid-only drop map
"""Draws the worst drop in each 6 um cell of the die for both rails."""
import argparse
import csv
import struct
import zlib

CELL = 6.0
SUPPLY = 0.7


def read_drops(path, net):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    return points


def colour(fraction):
    # blue, green, yellow, red
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder with MODEL.VDD.csv and MODEL.VSS.csv")
    parser.add_argument("--model", default="distributed")
    parser.add_argument("--floorplan", required=True, help="floorplan.mk written by floorplan.py")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop drawn in red")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        die = next(line.split("=")[1].split() for line in handle if line.startswith("export DIE_AREA"))
    columns = int(float(die[2]) / CELL) + 1
    rows = int(float(die[3]) / CELL) + 1
    limit = args.limit_pct / 100 * SUPPLY
    pixels = []
    for net in ("VDD", "VSS"):
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop in read_drops(f"{args.run}/{args.model}.{net}.csv", net):
            column, row = int(x / CELL), int(y / CELL)
            if 0 <= column < columns and 0 <= row < rows:
                if grid[row][column] is None or drop > grid[row][column]:
                    grid[row][column] = drop
        for row in reversed(range(rows)):
            pixels.append([(235, 235, 235) if value is None else colour(value / limit) for value in grid[row]])
        pixels.append([(255, 255, 255)] * columns)
    write_png(f"{args.run}/ir_map.png", columns, len(pixels), pixels)
    print(f"ir_map.py: wrote {args.run}/ir_map.png, VDD above VSS, red at {args.limit_pct}% of {SUPPLY} V")


if __name__ == "__main__":
    main()
