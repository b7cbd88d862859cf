#!/usr/bin/env python3
# Static drop maps
"""Draws the worst drop in each cell of the layout, one picture a rail, from signoff's voltage files."""
import argparse
import csv
import struct
import zlib


def read_drops(path, net, supply):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"ir_map: no voltages in {path}")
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


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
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
    parser.add_argument("ir", help="signoff's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--name", required=True, help="stem of the pictures, NAME_VDD.png and NAME_VSS.png")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--cell", type=float, default=2.0, help="cell size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per cell")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, required=True, help="drop drawn in red")
    args = parser.parse_args()

    limit = args.limit_pct / 100 * args.supply
    for net in ("VDD", "VSS"):
        points = read_drops(f"{args.ir}/{net}.voltage.csv", net, args.supply)
        columns = int(max(x for x, _, _ in points) / args.cell) + 1
        rows = int(max(y for _, y, _ in points) / args.cell) + 1
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop in points:
            column, row = int(x / args.cell), int(y / args.cell)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop

        # Draw north up, each cell as a square of pixels
        pixels = []
        for row in reversed(range(rows)):
            line = []
            for value in grid[row]:
                rgb = (235, 235, 235) if value is None else colour(value / limit)
                line.extend([rgb] * args.scale)
            pixels.extend([line] * args.scale)
        path = f"{args.out}/{args.name}_{net}.png"
        write_png(path, pixels)
        worst = max(drop for _, _, drop in points)
        print(f"ir_map: wrote {path}, worst {1000 * worst:.1f} mV ({100 * worst / args.supply:.2f}%), "
              f"red at {args.limit_pct}% of {args.supply} V", flush=True)


if __name__ == "__main__":
    main()
