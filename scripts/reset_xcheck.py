#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader

ROOT = Path(__file__).resolve().parents[1]
MODELS = ROOT / "scripts/icarus_models.v"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
FAMILIES = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

LEVELS = {
    "pfe_engine": {
        "file_lists": ["rtl/engine/files.txt"],
        "reset_cycles": 4,
        "widths": {"st_valid": 1, "st_ready": 1, "st_data": 128, "st_count": 5, "st_start": 1,
                   "st_end": 1, "st_slot": 8, "st_cfg": 1, "cd_data": 40},
        "convert": False,
    },
    # Icarus 13 spends over ten minutes elaborating the eight engines from the
    # SystemVerilog source, so the top is first flattened to plain Verilog by
    # yosys (read_slang; proc; write_verilog). Note that proc turns each if
    # into a mux, so an unknown condition gives an unknown result here, where
    # the source's if would take the else branch.
    "pfe_top": {
        "file_lists": ["rtl/engine/files.txt", "rtl/top/files.txt"],
        "reset_cycles": 16,
        "widths": {"st_valid": 8, "st_ready": 8, "st_data": 1024, "st_count": 40, "st_start": 8,
                   "st_end": 8, "st_slot": 64, "st_cfg": 8, "cd_data": 43},
        "convert": True,
    },
}
INPUTS = ["st_valid", "st_data", "st_count", "st_start", "st_end", "st_slot", "st_cfg", "cd_ready", "scan_en", "scan_in"]
OUTPUTS = ["st_ready", "cd_valid", "cd_data", "scan_out"]


def say(message):
    print(f"reset_xcheck: {message}", flush=True)


def give_up(message):
    say(message)
    print("RESET XCHECK FAIL")
    sys.exit(1)


def run(command, log):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        for line in Path(log).read_text().splitlines()[-15:]:
            print(f"  {line}")
        give_up(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}")
    return time.time() - started


def write_bench(path, top, widths, reset_cycles, idle_cycles, judge_scan_out=True):
    width = dict(widths, cd_ready=1, cd_valid=1, scan_en=1, scan_in=8, scan_out=8)

    def declare(kind, name, value=""):
        bits = "" if width[name] == 1 else f" [{width[name] - 1}:0]"
        return f"  {kind}{bits} {name}{value};"

    cycles = reset_cycles + idle_cycles
    lines = ["// Reset check bench, written by scripts/reset_xcheck.py", "", "`timescale 1ns/1ps", "",
             "module reset_xcheck_bench;", "",
             "  reg clk = 1'b0;", "  reg rst_n = 1'b0;"]
    lines += [declare("reg", name, " = '0") for name in INPUTS]
    lines += [declare("wire", name) for name in OUTPUTS]
    lines += ["", f"  {top} dut (", "    .clk(clk),", "    .rst_n(rst_n),"]
    lines += [",\n".join(f"    .{name}({name})" for name in INPUTS + OUTPUTS), "  );", ""]
    lines += [
        "  integer cycle;",
        "  integer checked = 0;",
        "  integer unknown = 0;",
        "  reg bad;",
        "",
        "  initial begin",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      rst_n = cycle >= {reset_cycles};",
        # Hold cd_ready low for the first half of the idle cycles, so an
        # unknown output register is not drained by a ready consumer at once.
        f"      cd_ready = cycle >= {reset_cycles + idle_cycles // 2};",
        "      #4;",
        "      bad = (^st_ready === 1'bx) || (cd_valid !== 1'b0 && cd_valid !== 1'b1)"
        + (" || (^scan_out === 1'bx)" if judge_scan_out else ""),
        "            || (cd_valid === 1'b1 && ^cd_data === 1'bx);",
        f"      if (cycle >= {reset_cycles}) begin",
        "        checked = checked + 1;",
        "        if (bad)",
        "          unknown = unknown + 1;",
        "      end",
        "      $display(\"reset_xcheck: cycle %0d rst_n=%b cd_ready=%b st_ready=%b cd_valid=%b scan_out=%b%s\",",
        f"               cycle, rst_n, cd_ready, st_ready, cd_valid, scan_out, (bad && cycle >= {reset_cycles}) ? \" UNKNOWN\" : \"\");",
        "      #1 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "    end",
        "    $display(\"reset_xcheck: summary %0d %0d\", checked, unknown);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, flags=re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def cell_models(masters, work):
    """Four-state models of the kit cells that a netlist uses."""
    own = split_modules(MODELS.read_text())
    gate = own.get("ICGx1_ASAP7_75t_R")
    if gate is None:
        give_up(f"{MODELS} has no clock gate model")
    flavours = {match.group(1) for match in (re.search(r"_ASAP7_75t_(R|L|SL)$", master) for master in masters) if match}
    if not flavours:
        give_up("the netlist holds no ASAP7 cells")

    # Import the cells' functions from Liberty
    libraries = []
    for family in FAMILIES:
        for flavour in sorted(flavours):
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            if not found:
                give_up(f"no {family} {FLAVOURS[flavour]} Liberty in {LIBRARY}")
            libraries.append(found[0])
    liberty_models = work / "cells_liberty.v"
    say(f"reading Liberty for flavours {', '.join(sorted(flavours))}")
    run(["yosys", "-q", "-p", " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
         + f" write_verilog -noattr {liberty_models}"], work / "yosys_cells.log")
    available = split_modules(liberty_models.read_text())

    # Keep the cells in use, with the clock gates and macros of the own models
    text = ["// Cell models for the four-state reset check, written by scripts/reset_xcheck.py", "",
            "`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        if master in own:
            text.append(own[master])
        elif master.startswith("ICG"):
            # Every clock gate size behaves like the x1 model
            text.append(gate.replace("ICGx1_ASAP7_75t_R", master, 1))
        elif master in available:
            text.append(available[master])
        elif PHYSICAL.match(master):
            text.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    if missing:
        give_up(f"no model for {', '.join(missing)}")
    models = work / "cells.v"
    models.write_text("\n\n".join(text) + "\n")
    return models


def netlist_sources(args, work):
    """The level's final netlist, its blocks' netlists and the cell models."""
    files = []
    masters = set()
    blocks = set()
    for entry in [f"{args.top}={args.netlist}"] + args.block:
        module, _, path = entry.partition("=")
        path = Path(path).resolve()
        if not module or not path.is_file():
            give_up(f"no netlist {path} for {module or entry}")
        say(f"reading {module} from {path}")
        try:
            design = reader.read(path, module)
        except (OSError, ValueError) as error:
            give_up(str(error))
        say(f"{module}: {len(design.instances)} instances")
        masters.update(instance.master for instance in design.instances)
        blocks.add(module)
        files.append(str(path))
    masters -= blocks
    unknown_blocks = [master for master in masters if "_ASAP7_" not in master and master not in split_modules(MODELS.read_text())]
    if unknown_blocks:
        give_up(f"no netlist or model for {', '.join(sorted(unknown_blocks))}; give blocks with --block MODULE=NETLIST")
    return [str(cell_models(masters, work))] + files


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after a minimum reset.")
    parser.add_argument("top", choices=sorted(LEVELS))
    parser.add_argument("--root", default=str(ROOT), help="tree that holds the RTL (default: this checkout)")
    parser.add_argument("--out", help="work folder (default build/checks/reset_TOP)")
    parser.add_argument("--reset-cycles", type=int, help="rst_n low time (default: the level's minimum)")
    parser.add_argument("--idle-cycles", type=int, default=32)
    parser.add_argument("--convert", choices=["yes", "no", "auto"], default="auto",
                        help="flatten the RTL with yosys before Icarus (default: the top only)")
    parser.add_argument("--netlist", help="final gate-level netlist of the level, simulated in place of the RTL")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="gate-level netlist of a hardened block inside the level")
    args = parser.parse_args()

    level = LEVELS[args.top]
    source_root = Path(args.root).resolve()
    work = Path(args.out or ROOT / "build/checks" / f"reset_{args.top}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    reset_cycles = args.reset_cycles or level["reset_cycles"]
    convert = level["convert"] if args.convert == "auto" else args.convert == "yes"

    # Collect the final netlists, or else the RTL
    files = []
    if args.netlist:
        files = netlist_sources(args, work)
        convert = False
    for file_list in level["file_lists"] if not args.netlist else []:
        list_path = source_root / file_list
        if not list_path.is_file():
            give_up(f"no file list {list_path}")
        for line in list_path.read_text().split():
            path = source_root / line
            if not path.is_file():
                give_up(f"no source {path}")
            files.append(str(path))
    if not MODELS.is_file():
        give_up(f"no models {MODELS}")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    origin = "final netlists" if args.netlist else f"sources of {args.top} from {source_root}"
    say(f"{len(files)} {origin}, {version[0] if version else 'iverilog of unknown version'}")

    # Flatten to plain Verilog where Icarus is too slow
    if convert:
        flat = work / f"{args.top}_flat.v"
        say("flattening the RTL with yosys read_slang")
        seconds = run(["yosys", "-q", "-p",
                       f"read_verilog -lib {MODELS}; read_slang --top {args.top} {' '.join(files)}; "
                       f"hierarchy -top {args.top}; proc; write_verilog -noattr {flat}"],
                      work / "yosys.log")
        say(f"flattened in {seconds:.0f} s")
        files = [str(flat)]

    # Compile and run
    bench = work / "reset_xcheck_bench.v"
    # After scan insertion scan_out carries the last flop of each chain, which
    # holds data and has no reset, so in a netlist it is shown but not judged.
    write_bench(bench, args.top, level["widths"], reset_cycles, args.idle_cycles, judge_scan_out=not args.netlist)
    compiled = work / "reset_xcheck.vvp"
    say(f"compiling with Icarus, rst_n low for {reset_cycles} cycles, then {args.idle_cycles} idle cycles")
    models = [] if args.netlist else [str(MODELS)]
    seconds = run(["iverilog", "-g2012", "-o", str(compiled), "-s", "reset_xcheck_bench", *models, *files, str(bench)],
                  work / "iverilog.log")
    say(f"compiled in {seconds:.0f} s")
    run(["vvp", "-n", str(compiled)], work / "vvp.log")

    # Judge
    summary = None
    for line in (work / "vvp.log").read_text().splitlines():
        if line.startswith("reset_xcheck: summary"):
            summary = [int(value) for value in line.split()[2:]]
        elif line.startswith("reset_xcheck:"):
            print(line.rstrip(), flush=True)
    if summary is None:
        give_up("the bench ended without a summary")
    checked, unknown = summary
    if checked != args.idle_cycles:
        give_up(f"the bench checked {checked} of {args.idle_cycles} cycles")
    if unknown:
        print(f"RESET XCHECK FAIL: {args.top} has an unknown control output in {unknown} of {checked} cycles after reset"
              + (f" in the netlist {Path(args.netlist).name}" if args.netlist else ""))
        sys.exit(1)
    print(f"RESET XCHECK PASS: {args.top} has known control outputs in all {checked} cycles after a {reset_cycles}-cycle reset"
          + (f" in the netlist {Path(args.netlist).name}" if args.netlist else ""))


if __name__ == "__main__":
    main()
