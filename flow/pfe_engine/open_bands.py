#!/usr/bin/env python3
"""Open the reserved M6 bands in the engine abstract."""

import argparse
import re

# M6 bands, as in the power grid script
M6_PITCH = 0.064
M6_OFFSET = 0.016
BAND_PERIOD_TRACKS = 168
BAND_TRACKS = 56

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
width, height = float(size.group(1)), float(size.group(2))

# List the M6 pieces between the bands
period = BAND_PERIOD_TRACKS * M6_PITCH
low = (BAND_PERIOD_TRACKS - BAND_TRACKS) * M6_PITCH + M6_OFFSET - M6_PITCH / 2
high = period + M6_OFFSET - M6_PITCH / 2
pieces = []
start = 0.0
base = 0.0
while start < height:
    end = min(base + low, height)
    if end > start:
        pieces.append((start, end))
    start = base + high
    base += period

# Replace the bloated M6 blockage in the OBS section
obs = text.rindex("  OBS")
layer = re.compile(r"(    LAYER M6 ;\n)((?:\s+RECT[^\n]*\n)+)")
match = layer.search(text, obs)
if match is None:
    raise SystemExit("open_bands: no M6 blockage in the abstract")
rects = "".join(f"     RECT  0 {bottom:.3f} {width:.3f} {top:.3f} ;\n" for bottom, top in pieces)
text = text[:match.start(2)] + rects + text[match.end(2):]
open(args.lef, "w").write(text)
print(f"open_bands: {len(pieces)} M6 blockages leave {len(pieces) - 1} bands of {high - low:.3f} um open", flush=True)
