#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
FAMILIES = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_MODELS = ["tb/pfe_bench_pkg.sv", "tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv"]


def say(message):
    print(f"scan_shift: {message}", flush=True)


def give_up(message):
    say(message)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        for line in tail:
            print(f"  {line}")
        give_up(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}")
    return time.time() - started


def library_files(flavours):
    files = []
    for family in FAMILIES:
        for flavour in sorted(flavours):
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            if not found:
                give_up(f"no {family} {FLAVOURS[flavour]} Liberty in {LIBRARY}")
            files.append(found[0])
    return files


def clock_gate_model(name):
    # The Liberty ICG has a state table, which read_liberty does not import.
    return f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, flags=re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def cell_models(masters, macros, work):
    flavours = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            flavours.add(match.group(1))
    if not flavours:
        give_up("the netlist holds no ASAP7 cells")

    # Import the cells' functions from Liberty
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in library_files(flavours))
    liberty_models = work / "cells_liberty.v"
    say(f"reading Liberty for flavours {', '.join(sorted(flavours))}")
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {liberty_models}"], work / "yosys_cells.log")
    available = split_modules(liberty_models.read_text())

    # Keep the cells in use and add the ones Liberty leaves out
    text = ["// Cell models for the scan shift simulation, written by scripts/scan_shift.py\n"]
    missing = []
    for master in sorted(masters):
        if master in macros:
            continue
        if master in available:
            text.append(available[master] + "\n")
        elif master.startswith("ICG"):
            text.append(clock_gate_model(master))
        elif PHYSICAL.match(master):
            text.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        give_up(f"no model for {', '.join(missing)}")
    models = work / "cells.v"
    models.write_text("\n".join(text))
    return models


def trace_chains(design, directions, chains, scan_in, scan_out, blocks):
    drivers = {}
    for instance in design.instances:
        pins = directions.get(instance.master, {})
        for pin, nets in instance.pins.items():
            if pins.get(pin) == "output":
                for position, net in enumerate(nets):
                    drivers[net] = (instance, pin, position)
    inputs = set(design.port_bits("input"))

    traced = {}
    errors = []
    for chain in range(chains):
        net = f"{scan_out}[{chain}]"
        flops = []
        inversions = 0
        lockups = []
        unguarded = None
        error = None
        for _ in range(100000):
            if net in design.assigns:
                net = design.assigns[net]
                continue
            if net in inputs:
                if net != f"{scan_in}[{chain}]":
                    error = f"chain {chain} starts at port {net}"
                break
            if net not in drivers:
                error = f"chain {chain}: net {net} has no driver"
                break
            instance, pin, position = drivers[net]
            master = instance.master
            clocked = master.startswith(("SDFH", "SDFL")) or master in blocks
            if clocked and unguarded:
                error = f"chain {chain}: {instance.name} feeds {unguarded} without a lockup latch"
                break
            if master.startswith(("BUF", "HB")):
                net = instance.pins["A"][0]
            elif master.startswith("INV"):
                inversions += 1
                net = instance.pins["A"][0]
            elif master.startswith(("SDFH", "SDFL")) and pin == "QN":
                flops.append(instance.name)
                inversions += 1
                net = instance.pins["SI"][0]
            elif master.startswith("DLL") and pin == "Q":
                lockups.append(instance.name)
                unguarded = None
                net = instance.pins["D"][0]
            elif master in blocks and pin == scan_out:
                # Pass through the block's own chain of the same bit
                # Whatever launches into the block sits on another clock
                # branch, so a lockup latch must stand in front of it.
                unguarded = instance.name
                block = blocks[master]
                bit = block["design"].outputs[scan_out][0] - position
                entry = block["chains"][bit]
                flops.extend(f"{instance.name}/{name}" for name in reversed(entry["flops"]))
                inversions += entry["parity"]
                net = instance.pins[scan_in][block["design"].inputs[scan_in][0] - bit]
            else:
                error = f"chain {chain}: net {net} is driven by {master} {instance.name}, not by a scan path cell"
                break
        else:
            error = f"chain {chain} loops"
        flops.reverse()
        lockups.reverse()
        traced[chain] = {"length": len(flops), "parity": inversions % 2, "flops": flops, "lockups": lockups}
        if error:
            errors.append(error)
            traced[chain]["error"] = error

    # Every scan flop must lie on exactly one chain
    on_chains = {name for entry in traced.values() for name in entry["flops"]}
    scan_flops = [instance.name for instance in design.instances if instance.master.startswith(("SDFH", "SDFL"))]
    for instance in design.instances:
        if instance.master in blocks:
            for entry in blocks[instance.master]["chains"].values():
                scan_flops.extend(f"{instance.name}/{name}" for name in entry["flops"])
    off_chain = [name for name in scan_flops if name not in on_chains]
    say(f"{design.top}: {len(scan_flops)} scan flops, {len(on_chains)} on the chains")
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops of {design.top} lie on no chain, for example {off_chain[0]}")
    if len(on_chains) != sum(len(entry["flops"]) for entry in traced.values()):
        errors.append(f"a flop of {design.top} lies on more than one chain")
    return traced, errors


def write_bench(design, path, top, pattern_file, observed_file, cycles, args):
    lines = [
        "// Scan shift bench, written by scripts/scan_shift.py",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_bench;",
        "",
    ]
    connections = []
    for direction, ports in (("input", design.inputs), ("output", design.outputs)):
        for name, width in ports.items():
            bits = "" if width is None else f" [{width[0]}:{width[1]}]"
            kind = "logic" if direction == "input" else "wire"
            value = ""
            if direction == "input":
                value = " = '1" if name in (args.scan_enable, args.reset) else " = '0"
            lines.append(f"  {kind}{bits} {name}{value};")
            connections.append(f"    .{name}({name})")
    chains_width = design.inputs[args.scan_in]
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  logic [{chains_width[0]}:{chains_width[1]}] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer file;",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    file = $fopen(\"{observed_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {args.scan_in} = pattern[cycle];",
        "      #4;",
        f"      $fdisplay(file, \"%b\", {args.scan_out});",
        f"      #1 {args.clock} = 1;",
        f"      #5 {args.clock} = 0;",
        "      if (cycle % 200 == 199)",
        "        $display(\"scan_shift: %0d of %0d shift cycles\", cycle + 1, " + str(cycles) + ");",
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="structural Verilog, or an .odb that OpenROAD writes out first")
    parser.add_argument("top", help="top module of the netlist")
    parser.add_argument("--out", help="work folder (default build/checks/scan_TOP)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--extra-bits", type=int, default=64, help="bits shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference", help="chains.json of an earlier run, whose lengths and parities must hold")
    parser.add_argument("--macro-model", action="append", help="macro model files (default: the bench's fakeram models)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block that the chains pass through")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    source = Path(args.netlist).resolve()
    work = Path(args.out or ROOT / "build/checks" / f"scan_{args.top}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not source.is_file():
        give_up(f"no netlist {source}")

    # Write the netlist of a database
    if source.suffix == ".odb":
        netlist_file = work / f"{args.top}.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {source}\nwrite_verilog {netlist_file}\n")
        say(f"writing {netlist_file.name} from {source}")
        run(["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit", str(script)], work / "openroad.log")
    else:
        netlist_file = source

    # Read the netlist
    say(f"reading {netlist_file}")
    try:
        design = reader.read(netlist_file, args.top)
    except (OSError, ValueError) as error:
        give_up(str(error))
    masters = {instance.master for instance in design.instances}
    block_files = []
    for entry in args.block:
        module, _, path = entry.partition("=")
        path = Path(path).resolve()
        if not path.is_file():
            give_up(f"no netlist {path} for block {module}")
        say(f"reading block {module} from {path}")
        try:
            block_design = reader.read(path, module)
        except (OSError, ValueError) as error:
            give_up(str(error))
        block_files.append((module, path, block_design))
        masters.discard(module)
        masters.update(instance.master for instance in block_design.instances)
    for port in (args.clock, args.scan_enable, args.scan_in):
        if port not in design.inputs:
            give_up(f"{args.top} has no input {port}")
    if args.scan_out not in design.outputs:
        give_up(f"{args.top} has no output {args.scan_out}")
    say(f"{len(design.instances)} instances of {len(masters)} masters")

    # Gather models
    macro_files = [Path(name) if Path(name).is_absolute() else ROOT / name for name in (args.macro_model or MACRO_MODELS)]
    for path in macro_files:
        if not path.is_file():
            give_up(f"no macro model {path}")
    directions = {}
    for path in macro_files:
        directions.update(reader.cell_directions(path.read_text()))
    macros = set(directions)
    models = cell_models(masters, macros, work)
    directions.update(reader.cell_directions(models.read_text()))
    for module, path, _ in block_files:
        directions.update(reader.cell_directions(path.read_text()))

    # Trace the chains back from their outputs, through blocks first
    blocks = {}
    for module, path, block_design in block_files:
        chains, errors = trace_chains(block_design, directions, args.chains, args.scan_in, args.scan_out, {})
        if errors:
            give_up(f"block {module}: {errors[0]}")
        say(f"block {module}: chains of {', '.join(str(chains[chain]['length']) for chain in range(args.chains))} flops")
        blocks[module] = {"design": block_design, "chains": chains}
    traced, errors = trace_chains(design, directions, args.chains, args.scan_in, args.scan_out, blocks)
    for chain, entry in traced.items():
        if "error" not in entry:
            latches = f", {len(entry['lockups'])} lockup latches" if entry["lockups"] else ""
            say(f"chain {chain}: {entry['length']} flops{latches}, {'inverting' if entry['parity'] else 'not inverting'}")
    for error in errors:
        say(f"trace: {error}")
    (work / "chains.json").write_text(json.dumps(traced, indent=1))

    # Take the expected lengths from the trace or the reference
    expected = {chain: (entry["length"], entry["parity"]) for chain, entry in traced.items() if "error" not in entry}
    if args.reference:
        try:
            reference = {int(chain): entry for chain, entry in json.loads(Path(args.reference).read_text()).items()}
        except (OSError, ValueError) as error:
            give_up(f"cannot read reference {args.reference}: {error}")
        for chain in range(args.chains):
            known = reference.get(chain)
            if not known or "error" in known:
                give_up(f"reference {args.reference} has no chain {chain}")
            if chain in expected and expected[chain] != (known["length"], known["parity"]):
                errors.append(f"chain {chain} traces to {expected[chain][0]} flops, the reference has {known['length']}")
            expected[chain] = (known["length"], known["parity"])
    if not expected:
        give_up("no chain could be traced")

    # Write a pattern that differs between chains and never repeats
    longest = max(length for length, _ in expected.values())
    pattern_bits = longest + args.extra_bits
    cycles = longest + pattern_bits
    generator = random.Random(args.seed)
    pattern = [[generator.randrange(2) for _ in range(cycles)] for _ in range(args.chains)]
    pattern_file = work / "pattern.mem"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")

    # Build and run the bench
    bench = work / "scan_shift_bench.sv"
    observed_file = work / "observed.txt"
    if observed_file.exists():
        observed_file.unlink()
    write_bench(design, bench, args.top, pattern_file, observed_file, cycles, args)
    say(f"building the bench with Verilator ({cycles} shift cycles)")
    seconds = run(
        ["verilator", "--binary", "-j", str(args.jobs), "--top-module", "scan_shift_bench",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
         "--x-assign", "unique", "--x-initial", "unique", "-Mdir", str(work / "obj"),
         "-o", "scan_shift_bench", str(models), *map(str, macro_files), *(str(path) for _, path, _ in block_files), str(netlist_file), str(bench)],
        work / "verilator_build.log")
    say(f"built in {seconds:.0f} s")
    seconds = run([str(work / "obj/scan_shift_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                  work / "simulation.log")
    for line in (work / "simulation.log").read_text().splitlines():
        if line.startswith("scan_shift:"):
            print(line, flush=True)
    say(f"simulated in {seconds:.0f} s")

    # Compare bit for bit
    if not observed_file.is_file():
        give_up("the bench wrote no observations")
    observed = observed_file.read_text().split()
    if len(observed) != cycles:
        give_up(f"the bench wrote {len(observed)} of {cycles} observations")
    for chain in range(args.chains):
        if chain not in expected:
            say(f"chain {chain}: not compared, its length is unknown")
            continue
        length, parity = expected[chain]
        mismatches = []
        for cycle in range(length, cycles):
            bit = observed[cycle][args.chains - 1 - chain]
            want = str(pattern[chain][cycle - length] ^ parity)
            if bit != want:
                mismatches.append((cycle, bit, want))
        compared = cycles - length
        if mismatches:
            cycle, bit, want = mismatches[0]
            errors.append(f"chain {chain}: {len(mismatches)} of {compared} bits differ")
            say(f"chain {chain}: {len(mismatches)} of {compared} bits differ, first at cycle {cycle} (saw {bit}, expected {want})")
        else:
            say(f"chain {chain}: {compared} bits match after {length} cycles")

    if errors:
        print(f"SCAN SHIFT FAIL: {errors[0]}" + (f" (and {len(errors) - 1} more)" if len(errors) > 1 else ""))
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {args.chains} chains of {', '.join(str(expected[chain][0]) for chain in range(args.chains))} flops in {args.top}")


if __name__ == "__main__":
    main()
