#!/usr/bin/env python3
"""Cut the engine abstract's M6 supply pins into pieces."""

import argparse
import re

# The drop analysis of a level that places the engine puts the engine's
# current on one node of each pin shape. A whole-width strap then takes all of
# it at its middle, where in the layout the current enters along the strap
# from the M5 straps below. Pieces of two M5 strap periods put it back there.
PIECE = 10.8

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
args = parser.parse_args()

text = open(args.lef).read()
rect = re.compile(r"^(\s+)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\n", re.M)

# Cut each long M6 rectangle of the VDD and VSS pins
for name in ("VDD", "VSS"):
    match = re.search(rf"  PIN {name}\n.*?  END {name}\n", text, re.S)
    if match is None:
        raise SystemExit(f"power_pins: no {name} pin in the abstract")
    block = match.group(0)
    layer = re.search(r"(      LAYER M6 ;\n)((?:\s+RECT[^\n]*\n)+)", block)
    if layer is None:
        raise SystemExit(f"power_pins: no M6 shapes on {name}")
    pieces = []
    for indent, *corners in rect.findall(layer.group(2)):
        x0, y0, x1, y1 = map(float, corners)
        horizontal = x1 - x0 >= y1 - y0
        start, end = (x0, x1) if horizontal else (y0, y1)
        count = max(1, round((end - start) / PIECE))
        step = (end - start) / count
        for index in range(count):
            low = start + index * step
            high = end if index == count - 1 else start + (index + 1) * step
            low, high = round(low / 0.004) * 0.004, round(high / 0.004) * 0.004
            box = (low, y0, high, y1) if horizontal else (x0, low, x1, high)
            pieces.append(f"{indent}RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n")
    new_block = block[:layer.start(2)] + "".join(pieces) + block[layer.end(2):]
    text = text.replace(block, new_block)
    print(f"power_pins: {name} on M6 in {len(pieces)} pieces", flush=True)

open(args.lef, "w").write(text)
