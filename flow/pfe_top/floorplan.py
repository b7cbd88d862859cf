#!/usr/bin/env python3
# Top floorplan generator
"""Writes the top's die size, engine placement and pin constraints.

The engine outline is read from its abstract, so the die and the slots follow
the engine. The Tcl finds the engines and ports by query when ORFS runs it.
"""
import argparse
import pathlib
import re
import sys

COLUMNS = 4
ENGINES = 8
CHANNEL = 10.0
SPINE = 12.0
STRIP = 10.0
MAX_CHANNEL = 12.0
GRID = 0.001
CORE_INSET = 0.54


def snap(value):
    return round(round(value / GRID) * GRID, 3)


def engine_size(lef_path, master):
    text = pathlib.Path(lef_path).read_text()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.S)
    if not found:
        sys.exit(f"floorplan.py: no SIZE for {master} in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def plan(width, height):
    die_width = snap(COLUMNS * width + (COLUMNS + 1) * CHANNEL)
    die_height = snap(2 * height + SPINE + 2 * STRIP)
    north_y = snap(die_height - STRIP - height)
    slots = {}
    for index in range(ENGINES):
        column = index % COLUMNS
        x = snap(CHANNEL + column * (width + CHANNEL))
        if index < COLUMNS:
            slots[index] = (x, north_y, "R0")
        else:
            slots[index] = (x, STRIP, "MX")
    spine = (snap(STRIP + height), north_y)
    return die_width, die_height, slots, spine


def check(die_width, die_height, slots, width, height):
    gaps = []
    for column in range(COLUMNS - 1):
        gaps.append(slots[column + 1][0] - (slots[column][0] + width))
    gaps.append(slots[0][0])
    gaps.append(die_width - (slots[COLUMNS - 1][0] + width))
    gaps.append(slots[0][1] - (slots[COLUMNS][1] + height))
    gaps.append(die_height - (slots[0][1] + height))
    gaps.append(slots[COLUMNS][1])
    worst = max(gaps)
    if worst > MAX_CHANNEL + 1e-6 or min(gaps) < 0:
        sys.exit(f"floorplan.py: channel widths {sorted(set(round(g, 3) for g in gaps))} break the 0 to {MAX_CHANNEL} um rule")
    return gaps


def stream_pins(port):
    names = [f"st_{name}[{port}]" for name in ("valid", "ready", "start", "end", "cfg")]
    names += [f"st_data[{port * 128 + bit}]" for bit in range(128)]
    names += [f"st_count[{port * 5 + bit}]" for bit in range(5)]
    names += [f"st_slot[{port * 8 + bit}]" for bit in range(8)]
    return names


def write_make(path, die_width, die_height):
    path.write_text(
        "# Written by flow/pfe_top/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {CORE_INSET} {CORE_INSET} {snap(die_width - CORE_INSET)} {snap(die_height - CORE_INSET)}\n")


def write_macros(path, master, slots):
    lines = ["# Engine placement, written by flow/pfe_top/floorplan.py", ""]
    lines.append("set slots [dict create \\")
    for index, (x, y, orient) in slots.items():
        lines.append(f"  {index} {{{x} {y} {orient}}} \\")
    lines.append("]")
    lines += ["",
              "# Find the engines",
              "set engines {}",
              "foreach inst [[ord::get_db_block] getInsts] {",
              f"  if {{[[$inst getMaster] getName] ne \"{master}\"}} {{ continue }}",
              "  if {![regexp {u_engine_(\\d+)$} [$inst getName] -> index] || ![dict exists $slots $index]} {",
              "    error \"engine instance [$inst getName] has no slot\"",
              "  }",
              "  dict set engines $index $inst",
              "}",
              f"if {{[dict size $engines] != {len(slots)}}} {{",
              f"  error \"found [dict size $engines] engines, expected {len(slots)}\"",
              "}",
              "",
              "# Place each engine facing the spine",
              "dict for {index inst} $engines {",
              "  lassign [dict get $slots $index] x y orient",
              "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient",
              "  $inst setPlacementStatus FIRM",
              "  set box [$inst getBBox]",
              "  puts [format \"engine %d %s at (%.3f, %.3f) %s\" $index [$inst getName] \\",
              "    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]",
              "}"]
    path.write_text("\n".join(lines) + "\n")


def write_pins(path, die_width, slots, width):
    centre = die_width / 2
    lines = ["# Pin constraints, written by flow/pfe_top/floorplan.py", ""]
    lines += ["# Check that every named port exists",
              "proc port_names {names} {",
              "  foreach name $names {",
              "    if {[llength [get_ports -quiet $name]] != 1} { error \"no port $name\" }",
              "  }",
              "  return $names",
              "}", ""]
    lines.append("# Place stream port k over its column, north engine first")
    for port in range(ENGINES):
        x = slots[port % COLUMNS][0]
        half = width / 2
        low = snap(x + (0 if port < COLUMNS else half) + 1.0)
        high = snap(x + (half if port < COLUMNS else width) - 1.0)
        names = " ".join(n.replace("[", "\\[").replace("]", "\\]") for n in stream_pins(port))
        lines.append(f"set_io_pin_constraint -region top:{low}-{high} -pin_names [port_names [list {names}]]")
    lines += ["",
              "# Place clock and reset at the centre of the north edge",
              f"set_io_pin_constraint -region top:{snap(centre - 4)}-{snap(centre + 4)} -pin_names [port_names {{clk rst_n}}]",
              "",
              "# Place the candidate port at the centre of the south edge"]
    candidate = ["cd_valid", "cd_ready"] + [f"cd_data\\[{bit}\\]" for bit in range(43)]
    lines.append(f"set_io_pin_constraint -region bottom:{snap(centre - 40)}-{snap(centre + 40)} "
                 f"-pin_names [port_names [list {' '.join(candidate)}]]")
    scan = ["scan_en"] + [f"scan_in\\[{bit}\\]" for bit in range(8)] + [f"scan_out\\[{bit}\\]" for bit in range(8)]
    lines += ["", "# Place the scan ports on the west edge",
              f"set_io_pin_constraint -region left:* -pin_names [port_names [list {' '.join(scan)}]]"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--master", default="pfe_engine")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, macros.tcl and pins.tcl")
    args = parser.parse_args()

    width, height = engine_size(args.engine_lef, args.master)
    die_width, die_height, slots, spine = plan(width, height)
    gaps = check(die_width, die_height, slots, width, height)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "floorplan.mk", die_width, die_height)
    write_macros(out / "macros.tcl", args.master, slots)
    write_pins(out / "pins.tcl", die_width, slots, width)
    print(f"floorplan.py: engine {width} x {height} um, die {die_width} x {die_height} um")
    print(f"floorplan.py: spine {spine[0]} to {spine[1]} um, channels {sorted(set(round(g, 3) for g in gaps))} um")


if __name__ == "__main__":
    main()
