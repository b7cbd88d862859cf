#!/usr/bin/env python3
# Second IR window

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
LIBRARY = PLATFORM / "lib/NLDM"
FAMILIES = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BENCH = ["tb/pfe_bench_pkg.sv", "tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv", "tb/engine_tb.sv"]
SUPPLY = 0.7

# The workload's full-rate part in tb/engine_tb.sv: 40 warm-up segments, then
# 2,000 measured ones, each four beats in five cycles
WARM_SEGMENTS = 40
FULL_RATE_SEGMENTS = 2040
CYCLES_PER_SEGMENT = 5


def say(message):
    print(f"ir_window: {message}", flush=True)


def give_up(message):
    say(message)
    print(f"IR WINDOW FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=None, env=None):
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env, timeout=timeout)
    except subprocess.TimeoutExpired:
        give_up(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    except OSError as error:
        give_up(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        for line in Path(log).read_text(errors="replace").splitlines()[-15:]:
            print(f"  {line}")
        give_up(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}")
    return time.time() - started


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, flags=re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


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


def liberty_files(flavours, corner):
    files = []
    for family in FAMILIES:
        for flavour in sorted(flavours):
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_{corner}_nldm_2*.lib*"))
            if not found:
                give_up(f"no {family} {FLAVOURS[flavour]} {corner} Liberty in {LIBRARY}")
            files.append(found[0])
    return files


def cell_models(masters, macros, flavours, work):
    # Import the cells' functions from Liberty
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files(flavours, "TT"))
    liberty_models = work / "cells_liberty.v"
    say(f"reading cell functions from Liberty for flavours {', '.join(sorted(flavours))}")
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {liberty_models}"], work / "yosys_cells.log", 600)
    available = split_modules(liberty_models.read_text())

    # Keep the cells in use
    text = ["// Cell models for the IR window simulation, written by scripts/ir_window.py\n"]
    missing = []
    for master in sorted(masters - macros):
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


def write_probe(path):
    # The probe is bound into the bench, so the bench itself stays as it is.
    path.write_text("""// Window probe for the IR window, written by scripts/ir_window.py

module ir_window_probe;

  longint from_segment;
  longint to_segment;
  string vcd;

  initial begin
    if ($value$plusargs("ir_from_segment=%d", from_segment) && $value$plusargs("ir_to_segment=%d", to_segment)) begin
      wait (engine_tb.payload_segments >= from_segment);
      @(posedge engine_tb.clk);
      $display("ir_window: window opens at %0.3f ns after segment %0d", $realtime, engine_tb.payload_segments);
      if ($value$plusargs("ir_vcd=%s", vcd)) begin
        $dumpfile(vcd);
        $dumpvars(0, engine_tb.dut);
      end
      wait (engine_tb.payload_segments >= to_segment);
      @(posedge engine_tb.clk);
      $display("ir_window: window closes at %0.3f ns after segment %0d", $realtime, engine_tb.payload_segments);
      $finish;
    end
  end

endmodule

bind engine_tb ir_window_probe ir_window_probe ();
""")


def scan_vcd(path, scope):
    """Variables under the scope, and value changes after the first time stamp."""
    wanted = scope.split("/")
    stack = []
    variables = 0
    times = []
    changes = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$var"] and stack[:len(wanted)] == wanted:
                variables += 1
        for line in handle:
            if line.startswith("#"):
                times.append(int(line[1:]))
            elif len(times) > 1 and line[:1] and line[0] in "01xzbr":
                changes += 1
    return variables, times[0] if times else None, times[-1] if times else None, changes


def build_stamp(files, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        status = Path(path).stat()
        digest.update(f"{path} {status.st_size} {status.st_mtime_ns}".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Hold the static drop of the 64-byte workload window to the IR limit.")
    parser.add_argument("--odb", required=True, help="final engine database")
    parser.add_argument("--netlist", required=True, help="final engine netlist, written from the same database")
    parser.add_argument("--spef", required=True, help="parasitics, with {corner} for the corner's name")
    parser.add_argument("--corner", default="TT", help="Liberty and parasitics corner (default TT, as the virus window)")
    parser.add_argument("--top", default="pfe_engine")
    parser.add_argument("--limits", default=str(ROOT / "signoff/pfe_engine.limits.toml"))
    parser.add_argument("--limit-pct", type=float, help="drop limit in percent of the supply (default: the limits file)")
    parser.add_argument("--from-segment", type=int, default=100, help="payload segment that opens the window")
    parser.add_argument("--segments", type=int, default=800, help="segments in the window")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scope", default="engine_tb/dut", help="the engine's scope in the VCD")
    parser.add_argument("--min-annotated", type=float, default=90.0, help="least share of register and macro outputs from the VCD")
    parser.add_argument("--out", default=str(ROOT / "build/ir_window/pfe_engine"))
    parser.add_argument("--build", help="folder of the Verilator bench, which runs may share (default OUT/bench)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="limit of each tool run in seconds")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    build = Path(args.build).resolve() if args.build else work / "bench"
    build.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    spef = Path(args.spef.replace("{corner}", args.corner)).resolve()
    inputs = [Path(args.odb).resolve(), Path(args.netlist).resolve(), spef, Path(args.limits), PLATFORM / "setRC.tcl"]
    inputs += [ROOT / name for name in BENCH]
    for path in inputs:
        if not path.is_file():
            give_up(f"no input {path}")
    odb, netlist_file = inputs[0], inputs[1]
    if args.from_segment < WARM_SEGMENTS or args.segments <= 0 or args.from_segment + args.segments > FULL_RATE_SEGMENTS:
        give_up(f"window of {args.segments} segments from segment {args.from_segment} is outside the full-rate "
                f"segments {WARM_SEGMENTS} to {FULL_RATE_SEGMENTS} of the workload")

    # Take the limit and the SRAM figures from the limits file
    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        limit_pct = args.limit_pct if args.limit_pct is not None else float(limits["limits"]["ir_drop_pct"])
        macro_mw = {name: float(value) for name, value in limits["power"]["macro_mw"].items()}
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        give_up(f"cannot read the IR limit or the SRAM figures from {args.limits}: {error}")
    say(f"limit {limit_pct}% of {SUPPLY} V on each rail, SRAM figures "
        + ", ".join(f"{name} {value} mW" for name, value in sorted(macro_mw.items())))

    # Read the netlist
    say(f"reading {netlist_file}")
    try:
        design = reader.read(netlist_file, args.top)
    except (OSError, ValueError) as error:
        give_up(str(error))
    masters = {instance.master for instance in design.instances}
    macros = {master for master in masters if master.startswith("fakeram_")}
    if set(macro_mw) != macros:
        give_up(f"the netlist's macros ({', '.join(sorted(macros))}) differ from those with SRAM figures")
    flavours = {match.group(1) for match in (re.search(r"_ASAP7_75t_(R|L|SL)$", master) for master in masters) if match}
    if not flavours:
        give_up("the netlist holds no ASAP7 cells")
    say(f"{len(design.instances)} instances of {len(masters)} masters, macros {', '.join(sorted(macros))}")

    # Build the bench on the final netlist
    models = cell_models(masters, macros, flavours, build)
    probe = build / "ir_window_probe.sv"
    write_probe(probe)
    sources = [str(models)] + [str(ROOT / name) for name in BENCH[:-1]] + [str(netlist_file), str(ROOT / BENCH[-1]), str(probe)]
    command = ["verilator", "--binary", "--trace", "--trace-underscore", "-j", str(args.jobs),
               "--top-module", "engine_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", str(build / "obj"), "-o", "bench", *sources]
    binary = build / "obj/bench"
    stamp_file = build / "obj/ir_window.stamp"
    stamp = build_stamp(sources, command)
    if binary.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp:
        say("the bench on this netlist is already built")
    else:
        say("building the bench on the final netlist with Verilator")
        seconds = run(command, build / "verilator_build.log", args.timeout)
        stamp_file.write_text(stamp)
        say(f"built in {seconds:.0f} s")

    # Run the whole workload once, so the bench judges the netlist
    plusargs = ["+test=workload", "+period_ns=1", f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    say("running +test=workload to its end")
    seconds = run([str(binary), *plusargs], work / "workload.log", args.timeout, cwd=ROOT)
    log = (work / "workload.log").read_text(errors="replace")
    if "BENCH PASS" not in log.splitlines():
        give_up(f"the workload did not pass on the final netlist, see {work / 'workload.log'}")
    rate = re.search(r"FIGURE payload_gbps (\S+)", log)
    say(f"workload passed in {seconds:.0f} s at {rate.group(1) if rate else 'an unknown rate of'} Gb/s")

    # Dump the window only
    vcd = work / "window.vcd"
    if vcd.exists():
        vcd.unlink()
    to_segment = args.from_segment + args.segments
    say(f"dumping segments {args.from_segment} to {to_segment} into {vcd.name}")
    seconds = run([str(binary), *plusargs, f"+ir_from_segment={args.from_segment}", f"+ir_to_segment={to_segment}",
                   f"+ir_vcd={vcd}"], work / "window.log", args.timeout, cwd=ROOT)
    window_log = (work / "window.log").read_text(errors="replace")
    opened = re.search(r"window opens at (\S+) ns", window_log)
    closed = re.search(r"window closes at (\S+) ns", window_log)
    if not opened or not closed or not vcd.is_file():
        give_up(f"the window was not dumped, see {work / 'window.log'}")
    start_ns, end_ns = float(opened.group(1)), float(closed.group(1))
    say(f"window {start_ns:.1f} to {end_ns:.1f} ns, {vcd.stat().st_size / 1e6:.0f} MB, dumped in {seconds:.0f} s")

    # Reject a window that is empty or not at full rate
    variables, first_ps, last_ps, changes = scan_vcd(vcd, args.scope)
    say(f"{variables} variables under {args.scope}, {changes} value changes")
    if variables == 0:
        give_up(f"the VCD has nothing under {args.scope}")
    if changes == 0 or first_ps is None or last_ps <= first_ps:
        give_up(f"the window {start_ns:.1f} to {end_ns:.1f} ns holds no toggles")
    cycles = round(end_ns - start_ns)
    if cycles != CYCLES_PER_SEGMENT * args.segments:
        give_up(f"{args.segments} segments took {cycles} cycles in the window, not {CYCLES_PER_SEGMENT * args.segments} at full rate")

    # Copy the macros' Liberty with a combinational read arc
    # The power engine derives the outputs of a cell with a clocked arc from
    # its inputs, which drops the window's toggles on the bank outputs, so the
    # copies used for power time the read port as a plain arc from clk.
    liberty = liberty_files(flavours, args.corner)
    for macro in sorted(macros):
        source = LIBRARY / f"{macro}.lib"
        if not source.is_file():
            give_up(f"no Liberty {source}")
        text = source.read_text()
        if text.count("timing_type : rising_edge;") != 1:
            give_up(f"{source.name} has not exactly one clocked read arc")
        liberty.append(work / f"{macro}_power.lib")
        liberty[-1].write_text(text.replace("timing_type : rising_edge;", "timing_type : combinational;"))

    # Annotate and solve both rails
    environment = dict(os.environ,
                       IR_LIBERTY=" ".join(str(path) for path in liberty),
                       IR_ODB=str(odb), IR_SPEF=str(spef), IR_VCD=str(vcd), IR_SCOPE=args.scope,
                       IR_PERIOD_PS="1000", IR_SUPPLY=str(SUPPLY), IR_RC_TABLE=str(PLATFORM / "setRC.tcl"),
                       IR_MACRO_MW=" ".join(f"{name} {value}" for name, value in sorted(macro_mw.items())))
    say(f"annotating the window at {args.corner} with {spef.name} and solving both rails in OpenROAD")
    seconds = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit",
                   str(ROOT / "scripts/ir_window.tcl")], work / "openroad.log", args.timeout, cwd=work, env=environment)
    report = (work / "openroad.log").read_text(errors="replace")
    say(f"OpenROAD finished in {seconds:.0f} s")
    for line in report.splitlines():
        if line.startswith(("ir_window:", "IR_WINDOW", "Net ", "Total power", "Worstcase IR drop", "Percentage drop",
                            "Annotated", "vcd ", "unannotated", "[ERROR", "[WARNING PSM")):
            print(f"  {line}", flush=True)
    if "IR_WINDOW done" not in report:
        give_up(f"OpenROAD stopped before the end, see {work / 'openroad.log'}")

    # Read the figures
    counts = re.search(r"IR_WINDOW outputs (\d+) annotated (\d+)", report)
    power = re.search(r"IR_WINDOW power_w (\S+)", report)
    pins = re.search(r"^vcd\s+(\d+)\s*$", report, flags=re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", report, flags=re.M)
    if not counts or not power or not pins:
        give_up("OpenROAD gave no annotation or power lines")
    outputs, annotated = int(counts.group(1)), int(counts.group(2))
    output_share = 100.0 * annotated / outputs if outputs else 0.0
    pin_count = int(pins.group(1))
    pin_share = 100.0 * pin_count / (pin_count + (int(missing.group(1)) if missing else 0))
    power_mw = 1000.0 * float(power.group(1))
    drops = {}
    for block in re.split(r"#+ IR report #+", report)[1:]:
        net = re.search(r"^Net\s*:\s*(\S+)", block, flags=re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", block, flags=re.M)
        if net and worst:
            drops[net.group(1)] = 1000.0 * float(worst.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            give_up(f"OpenROAD gave no drop for {rail}")

    # Judge
    minutes = (time.time() - started) / 60
    figures = ", ".join(f"{rail} {100 * drops[rail] / (1000 * SUPPLY):.3f}% ({drops[rail]:.2f} mV)" for rail in ("VDD", "VSS"))
    summary = (f"{args.top} workload window {start_ns:.1f} to {end_ns:.1f} ns: {figures} against {limit_pct}%, "
               f"{power_mw:.1f} mW at {args.corner}, {output_share:.1f}% of {outputs} register and macro outputs and "
               f"{pin_share:.1f}% of pins annotated from the VCD, {minutes:.1f} min")
    if power_mw <= 0:
        give_up(f"no power in the window: {summary}")
    if output_share < args.min_annotated:
        give_up(f"only {output_share:.1f}% of register and macro outputs annotated, below {args.min_annotated}%: {summary}")
    over = [rail for rail in ("VDD", "VSS") if 100 * drops[rail] / (1000 * SUPPLY) > limit_pct]
    if over:
        print(f"IR WINDOW FAIL: {summary}", flush=True)
        sys.exit(1)
    print(f"IR WINDOW PASS: {summary}", flush=True)


if __name__ == "__main__":
    main()
