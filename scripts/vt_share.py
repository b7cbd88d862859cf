#!/usr/bin/env python3
# Threshold voltage share

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

MASTER_LIST = """
import odb
database = odb.dbDatabase.create()
odb.read_db(database, {path!r})
block = database.getChip().getBlock()
for instance in block.getInsts():
    master = instance.getMaster()
    print("master", master.getName(), master.getType(), int(master.isBlock()))
"""


def say(message):
    print(f"vt_share: {message}", flush=True)


def give_up(message):
    say(message)
    print("VT SHARE FAIL")
    sys.exit(1)


def masters_of_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(MASTER_LIST.format(path=str(path)))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python", script.name],
                            capture_output=True, text=True)
    Path(script.name).unlink()
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith("master ")]
    if result.returncode != 0 or not rows:
        for line in (result.stdout + result.stderr).splitlines()[-10:]:
            print(f"  {line}")
        give_up(f"openroad could not list the cells of {path}")
    return [(name, kind, block == "1") for _, name, kind, block in rows]


def masters_of_netlist(path, top):
    try:
        design = reader.read(path, top)
    except (OSError, ValueError) as error:
        give_up(str(error))
    return [(instance.master, "", False) for instance in design.instances]


def count(path, top):
    path = Path(path)
    if not path.is_file():
        give_up(f"no such file {path}")
    say(f"reading {path}")
    if path.suffix == ".odb":
        masters = masters_of_database(path)
    else:
        if not top:
            give_up(f"a netlist needs --top ({path})")
        masters = masters_of_netlist(path, top)

    flavours = Counter()
    left_out = Counter()
    for name, kind, block in masters:
        match = FLAVOUR.search(name)
        if block:
            left_out["macros"] += 1
        elif PHYSICAL.match(name) or kind.startswith(PHYSICAL_TYPES):
            left_out["tap and fill"] += 1
        elif match:
            flavours[match.group(1)] += 1
        elif not kind and "_ASAP7_" not in name:
            # A netlist gives no cell class, so a master outside the kit counts as a macro.
            left_out["macros"] += 1
        else:
            give_up(f"cannot tell the threshold of {name}")
    total = sum(flavours.values())
    if total == 0:
        give_up(f"no standard cells in {path}")
    shares = ", ".join(f"{NAMES[key]} {flavours[key]} ({100 * flavours[key] / total:.1f}%)" for key in ("R", "L", "SL", "SRAM") if flavours[key])
    say(f"{total} cells: {shares}; left out {', '.join(f'{value} {key}' for key, value in sorted(left_out.items())) or 'nothing'}")
    return flavours


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a level by threshold flavour.")
    parser.add_argument("design", help=".odb or structural netlist of the level")
    parser.add_argument("--top", help="top module, for a netlist")
    parser.add_argument("--engine", help=".odb or netlist of the engine, counted --copies times on top of DESIGN")
    parser.add_argument("--engine-top", default="pfe_engine")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    flavours = count(args.design, args.top)
    scope = Path(args.design).name
    if args.engine:
        engine = count(args.engine, args.engine_top)
        for key, value in engine.items():
            flavours[key] += args.copies * value
        scope = f"{scope} with {args.copies} times {Path(args.engine).name}"
        total = sum(flavours.values())
        say(f"whole design: {total} cells, SLVT {flavours['SL']}")

    total = sum(flavours.values())
    share = 100 * flavours["SL"] / total
    if share > args.limit:
        print(f"VT SHARE FAIL: SLVT is {share:.1f}% of {total} cells in {scope}, above {args.limit:g}%")
        sys.exit(1)
    print(f"VT SHARE PASS: SLVT is {share:.1f}% of {total} cells in {scope}, at most {args.limit:g}%")


if __name__ == "__main__":
    main()
