#!/usr/bin/env python3
"""Engine floorplan and scan check."""

import argparse
import re
import sys

import odb

# Targets
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ROW_HALO = 2.0
PIN_CHANNEL = 10.0
MAX_LAYER = "M6"
CHAINS = 8

# M6 bands for the top's buses, counted in tracks from the die origin
M6_PITCH = 0.064
M6_OFFSET = 0.016
BAND_PERIOD_TRACKS = 168
BAND_TRACKS = 56

# Bank orientations, with the pin edge that each leaves facing
UPPER_EAST, UPPER_WEST = "R0", "MY"
LOWER_EAST, LOWER_WEST = "MX", "R180"
PINS_WEST = {"R0", "MX"}
PINS_EAST = {"MY", "R180"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def microns(value, dbu):
    return value / dbu


def lane_of(name):
    indices = re.findall(r"\[(\d+)\]", name)
    if indices:
        return int(indices[-1])
    match = re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else None


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings):
    print("check: flow settings", flush=True)
    report(settings.get("MAX_ROUTING_LAYER") == MAX_LAYER, "max_routing_layer",
           f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}, target {MAX_LAYER}")
    report("scan_swap.tcl" in settings.get("POST_FLOORPLAN_TCL", ""), "scan_swap_hook",
           f"POST_FLOORPLAN_TCL = {settings.get('POST_FLOORPLAN_TCL')}")
    report("scan_stitch.tcl" in settings.get("POST_GLOBAL_PLACE_TCL", ""), "scan_stitch_hook",
           f"POST_GLOBAL_PLACE_TCL = {settings.get('POST_GLOBAL_PLACE_TCL')}")


def check_utilization(block, dbu):
    print("check: utilization", flush=True)
    core = block.getCoreArea()
    core_area = microns(core.dx(), dbu) * microns(core.dy(), dbu)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
    utilization = used / core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.3f} of a {microns(core.dx(), dbu):.2f} x {microns(core.dy(), dbu):.2f} um core, "
           f"target {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")


def check_macros(block, dbu):
    print("check: macros", flush=True)
    core = block.getCoreArea()
    banks = {}
    contexts = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == "fakeram_256x64":
            banks[lane_of(inst.getName())] = inst
        elif name == "fakeram_256x128":
            contexts.append(inst)
    report(sorted(banks) == list(range(16)) and len(contexts) == 1, "macro_count",
           f"banks for lanes {sorted(banks)}, {len(contexts)} context macro")
    if sorted(banks) != list(range(16)) or len(contexts) != 1:
        return
    context = contexts[0]
    macros = list(banks.values()) + [context]

    # Placement status and core
    for inst in macros:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        report(inst.isFixed() and inside, f"macro_placed {inst.getName()}",
               f"{inst.getPlacementStatus()} at ({microns(box.xMin(), dbu):.3f}, {microns(box.yMin(), dbu):.3f}) "
               f"{inst.getOrient()}")

    # Face-to-face pairs
    strip_low = max(banks[lane].getBBox().yMax() for lane in range(8, 16))
    strip_high = min(banks[lane].getBBox().yMin() for lane in range(8))
    report(strip_high > strip_low, "bank_rows",
           f"lanes 0 to 7 above lanes 8 to 15, convergence strip {microns(strip_low, dbu):.2f} "
           f"to {microns(strip_high, dbu):.2f} um")
    last_east = None
    for pair in range(4):
        for east_lane, west_lane, east_orient, west_orient in (
                (2 * pair, 2 * pair + 1, UPPER_EAST, UPPER_WEST),
                (8 + 2 * pair, 9 + 2 * pair, LOWER_EAST, LOWER_WEST)):
            east, west = banks[east_lane], banks[west_lane]
            channel = microns(east.getBBox().xMin() - west.getBBox().xMax(), dbu)
            facing = east.getOrient() in PINS_WEST and west.getOrient() in PINS_EAST
            same_row = east.getBBox().yMin() == west.getBBox().yMin()
            report(facing and same_row and abs(channel - PIN_CHANNEL) < 0.05
                   and east.getOrient() == east_orient and west.getOrient() == west_orient,
                   f"bank_pair {pair} lanes {east_lane},{west_lane}",
                   f"{east.getOrient()} east and {west.getOrient()} west, channel {channel:.3f} um")
        pair_x = banks[2 * pair].getBBox().xMin()
        report(last_east is None or pair_x < last_east, f"pair_order {pair}",
               "pairs numbered from the east")
        last_east = pair_x

    # Context macro east of the banks with its pins to the east
    bank_east = max(inst.getBBox().xMax() for inst in banks.values())
    report(context.getOrient() in PINS_EAST and context.getBBox().xMin() > bank_east, "context_macro",
           f"{context.getOrient()} at x {microns(context.getBBox().xMin(), dbu):.3f} um, "
           f"east of the banks at {microns(bank_east, dbu):.3f} um")

    # Keep-outs
    halo = int(ROW_HALO * dbu)
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            outer = macro.getBBox()
            if (box.xMax() > outer.xMin() - halo + 1 and box.xMin() < outer.xMax() + halo - 1
                    and box.yMax() > outer.yMin() - halo + 1 and box.yMin() < outer.yMax() + halo - 1):
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    report(not intruders, "macro_keepout",
           f"{len(intruders)} cells within {ROW_HALO} um of a macro {intruders[:5]}")
    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMax() > b.xMin() and b.xMax() > a.xMin() and a.yMax() > b.yMin() and b.yMax() > a.yMin():
                overlaps.append(f"{first.getName()} {second.getName()}")
    report(not overlaps, "macro_overlap", f"{len(overlaps)} overlapping macros")


def check_pins(block, dbu):
    print("check: pins", flush=True)
    die = block.getDieArea()
    off_edge = []
    unplaced = []
    layers = set()
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        pins = term.getBPins()
        if not pins:
            unplaced.append(term.getName())
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
                if box.yMin() != die.yMin():
                    off_edge.append(f"{term.getName()} at y {microns(box.yMin(), dbu):.3f}")
    report(not unplaced, "pins_placed", f"{count} signal pins, unplaced {unplaced[:5]}")
    report(not off_edge, "pins_on_spine_edge",
           f"{len(off_edge)} pins off the south edge {off_edge[:5]}")
    report(all(layer_index(block, name) <= layer_index(block, MAX_LAYER) for name in layers),
           "pin_layers", f"pins on {sorted(layers)}")


def layer_index(block, name):
    return block.getDataBase().getTech().findLayer(name).getRoutingLevel()


def bands(block, dbu):
    die = block.getDieArea()
    period = BAND_PERIOD_TRACKS * M6_PITCH
    low = (BAND_PERIOD_TRACKS - BAND_TRACKS) * M6_PITCH + M6_OFFSET - M6_PITCH / 2
    high = period + M6_OFFSET - M6_PITCH / 2
    found = []
    base = 0.0
    while (base + low) * dbu < die.yMax():
        found.append((int(round((base + low) * dbu)), min(int(round((base + high) * dbu)), die.yMax())))
        base += period
    return found


def check_m6(block, dbu):
    print("check: M6 bands and routing layers", flush=True)
    reserved = bands(block, dbu)
    top_level = layer_index(block, MAX_LAYER)
    inside = []
    too_high = []
    straps = 0

    def touches(y_min, y_max):
        return any(y_max > low and y_min < high for low, high in reserved)

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                if layer.getRoutingLevel() > top_level:
                    too_high.append(net.getName())
                if layer.getName() == "M6":
                    straps += 1
                    if touches(box.yMin(), box.yMax()):
                        inside.append(f"{net.getName()} strap at y {microns(box.yMin(), dbu):.3f}")
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    layer = shape.layer
                    box = shape.shape
                    if shape.shape.isSegment() and layer is not None:
                        if layer.getRoutingLevel() > top_level:
                            too_high.append(net.getName())
                        if layer.getName() == "M6" and touches(box.yMin(), box.yMax()):
                            inside.append(f"{net.getName()} wire at y {microns(box.yMin(), dbu):.3f}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == "M6" and touches(box.yMin(), box.yMax()):
                    inside.append(f"pin {term.getName()}")
    report(straps > 0 and not inside, "m6_bands_free",
           f"{len(reserved)} bands, {straps} M6 strap shapes, {len(inside)} shapes in a band {inside[:5]}")
    blocked = 0
    for low, high in reserved:
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if (box.getTechLayer() is not None and box.getTechLayer().getName() == "M6"
                    and box.yMin() <= low and box.yMax() >= high):
                blocked += 1
                break
    report(blocked == len(reserved), "m6_band_blockages", f"{blocked} of {len(reserved)} bands blocked on M6")
    report(not too_high, "routing_layers", f"{len(set(too_high))} nets with wires above {MAX_LAYER}")


def follow_buffers(net):
    """The loads and ports that a net reaches through buffers."""
    loads, ports, seen = [], [], set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            out = inst.findITerm("Y")
            if inst.getMaster().getName().startswith("BUFx") and out is not None and out.getNet() is not None:
                pending.append(out.getNet())
            else:
                loads.append(iterm)
    return loads, ports


def check_scan(block):
    print("check: scan", flush=True)
    flops = []
    plain = []
    gates = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(("SDFH", "SDFL")):
            flops.append(inst)
        elif re.match(r"(DFF|DHL|DLL)", name):
            plain.append(inst.getName())
        elif name.startswith("ICG"):
            gates.append(inst)
    report(len(flops) > 0 and not plain, "scan_flops",
           f"{len(flops)} scan flops, {len(plain)} other flops or latches {plain[:5]}")

    # Scan enable
    wrong = [inst.getName() for inst in flops + gates
             if inst.findITerm("SE").getNet() is None
             or not reaches_port(inst.findITerm("SE").getNet(), "scan_en")]
    report(not wrong, "scan_enable",
           f"SE of {len(flops)} flops and {len(gates)} clock gates from scan_en, {len(wrong)} not {wrong[:5]}")

    # Chains
    seen = set()
    lengths = []
    broken = []
    for chain in range(CHAINS):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length = 0
        while net is not None:
            loads, ports = follow_buffers(net)
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if len(scan_loads) != 1:
                if scan_loads or f"scan_out[{chain}]" not in ports:
                    broken.append(f"chain {chain} after {length} flops")
                break
            inst = scan_loads[0].getInst()
            if inst.getId() in seen:
                broken.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getId())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
    missing = len(flops) - len(seen)
    report(not broken and missing == 0 and max(lengths) - min(lengths) <= 1, "scan_chains",
           f"lengths {lengths}, {missing} flops on no chain, {broken[:3]}")


def reaches_port(net, port):
    """Whether a net is driven from a port through buffers only."""
    for _ in range(50):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUFx"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    print(f"check: reading {args.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check_settings(read_settings(args.config))
    check_utilization(block, dbu)
    check_macros(block, dbu)
    check_pins(block, dbu)
    check_m6(block, dbu)
    check_scan(block)

    if failures:
        print(f"check: FAILED {len(failures)} checks: {' '.join(failures)}", flush=True)
        sys.exit(1)
    print("check: every floorplan and scan target met", flush=True)


if __name__ == "__main__":
    main()
