#!/usr/bin/env python3
"""Copy of a placed engine with one pin moved to the north edge."""

import argparse

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
die = block.getDieArea()

# Move the pin shapes from the spine edge to the opposite edge
term = block.findBTerm(args.pin)
for pin in term.getBPins():
    for box in pin.getBoxes():
        height = box.yMax() - box.yMin()
        layer = box.getTechLayer()
        x_min, x_max = box.xMin(), box.xMax()
        odb.dbBox_destroy(box)
        odb.dbBox_create(pin, layer, x_min, die.yMax() - height, x_max, die.yMax())
        print(f"move_pin: {args.pin} moved to the north edge", flush=True)

odb.write_db(database, args.out)
print(f"move_pin: wrote {args.out}", flush=True)
