# Flat timing sessions in OpenSTA

import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts/flat_sta.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram_256x64", "fakeram_256x128")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# The clock gate's falling arc carries a condition that OpenSTA reads as
# disabling its default arc when ENA or SE is held at 1, so no rising edge
# would pass a gate in shift mode. The copies drop that condition.
GATE_CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


class SessionError(Exception):
    pass


def add_design_arguments(parser):
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural Verilog, the blocks' netlists included")
    parser.add_argument("--spef", required=True, help="parasitics of the top module, with {corner} in the path")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="parasitics of a hardened block instance, with {corner} in the path")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--out", required=True, help="work folder, shared by the skew and timing checks")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, split over the parallel sessions")
    parser.add_argument("--parallel", type=int, default=2, help="sessions at once")
    parser.add_argument("--cpus", default=os.environ.get("OWN_CHECK_CPUS", ""), help="CPU list for taskset")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds a session may take")


def corner_libraries(corner, work):
    files = []
    fixed = work / "liberty"
    fixed.mkdir(parents=True, exist_ok=True)
    for family in FAMILIES:
        for flavour in FLAVOURS:
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                raise SessionError(f"no {family} {flavour} Liberty for corner {corner} in {LIBRARY}")
            source = found[0]
            if family == "SEQ":
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rt", errors="replace") as handle:
                    text = handle.read()
                text, count = GATE_CONDITION.subn(r"\1", text)
                if count == 0:
                    raise SessionError(f"{source.name}: no clock gate condition found to drop")
                copy = fixed / source.name.removesuffix(".gz")
                if not copy.is_file() or copy.read_text(errors="replace") != text:
                    copy.write_text(text)
                source = copy
            files.append(source)
    for macro in MACROS:
        path = LIBRARY / f"{macro}.lib"
        if not path.is_file():
            raise SessionError(f"no Liberty {path}")
        files.append(path)
    return files


def parasitics(args, corner):
    entries = [("", Path(args.spef.format(corner=corner)))]
    for item in args.block:
        instance, _, pattern = item.partition("=")
        if not instance or not pattern:
            raise SessionError(f"--block {item} is not INSTANCE=SPEF")
        entries.append((instance, Path(pattern.format(corner=corner))))
    for _, path in entries:
        if not path.is_file():
            raise SessionError(f"no parasitics {path}")
    return entries


HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
UNESCAPED_SLASH = re.compile(r"(?<!\\)/")


def readable_spef(path, work):
    """The parasitics as OpenSTA can match them to a Verilog netlist.

    A flat layout's names hold slashes, so its SPEF names '|' as the divider.
    OpenSTA matches such names against the Verilog netlist only with each
    slash escaped, so a copy is written with the slashes escaped and '/' as
    the divider again.
    """
    divider = None
    with open(path, errors="replace") as handle:
        for _ in range(40):
            line = handle.readline()
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    if divider is None:
        raise SessionError(f"{path} has no *DIVIDER line")
    if divider == "/":
        return path
    copy = work / "parasitics" / (hashlib.sha256(str(path.resolve()).encode()).hexdigest()[:12] + "_" + path.name)
    status = path.stat()
    stamp = f"{path.resolve()} {status.st_size} {status.st_mtime_ns}"
    stamp_file = copy.with_suffix(".source")
    if copy.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp:
        return copy
    copy.parent.mkdir(parents=True, exist_ok=True)
    with open(path, errors="replace") as source, open(copy, "w") as target:
        for line in source:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER /\n"
            elif not line.startswith(HEADER):
                line = UNESCAPED_SLASH.sub(r"\\/", line).replace(divider, "/")
            target.write(line)
    stamp_file.write_text(stamp)
    return copy


def block_instances(args):
    return [item.partition("=")[0] for item in args.block]


def signature(files, settings):
    digest = hashlib.sha256()
    for path in files:
        status = Path(path).stat()
        digest.update(f"{Path(path).resolve()} {status.st_size} {status.st_mtime_ns}\n".encode())
    digest.update(SESSION.read_bytes())
    digest.update(repr(settings).encode())
    return digest.hexdigest()


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def run_sessions(args, say):
    """Run or reuse one session for each corner and mode, and return their folders."""
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    corners = [corner for corner in args.corners.split(",") if corner]
    modes = [mode for mode in args.modes.split(",") if mode]
    for corner in corners:
        if corner not in CORNERS:
            raise SessionError(f"unknown corner {corner}")
    for mode in modes:
        if mode not in MODES:
            raise SessionError(f"unknown mode {mode}")
    netlists = [Path(path) for path in args.netlist]
    for path in netlists + [Path(args.sdc)]:
        if not path.is_file():
            raise SessionError(f"no such file {path}")
    if shutil.which("sta") is None:
        raise SessionError("no sta on the PATH")

    jobs = []
    for corner in corners:
        libraries = corner_libraries(corner, work)
        spefs = [(instance, readable_spef(path, work)) for instance, path in parasitics(args, corner)]
        for mode in modes:
            folder = work / f"{mode}_{corner}"
            settings = (args.top, corner, mode, [instance for instance, _ in spefs])
            key = signature(libraries + netlists + [Path(args.sdc)] + [path for _, path in spefs], settings)
            jobs.append((folder, key, corner, mode, libraries, spefs))

    threads = max(1, args.threads // max(1, args.parallel))

    def run(job):
        folder, key, corner, mode, libraries, spefs = job
        marker = folder / "signature"
        if marker.is_file() and marker.read_text() == key and complete(folder):
            say(f"{mode} {corner}: inputs unchanged, kept {folder}")
            return folder
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        script = folder / "session.tcl"
        script.write_text("\n".join([
            "# Settings of one flat timing session, written by scripts/sta_sessions.py",
            f"set own_libs {tcl_list(libraries)}",
            f"set own_netlists {tcl_list(path.resolve() for path in netlists)}",
            f"set own_top {args.top}",
            "set own_parasitics [list " + " ".join(f"[list {{{instance}}} {{{path.resolve()}}}]" for instance, path in spefs) + "]",
            f"set own_sdc {{{Path(args.sdc).resolve()}}}",
            f"set own_mode {mode}",
            f"set own_corner {corner}",
            f"set own_out {{{folder}}}",
            f"source {{{SESSION}}}",
            "",
        ]))
        command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
        if args.cpus:
            command = ["taskset", "-c", args.cpus] + command
        say(f"{mode} {corner}: session started, log in {folder / 'session.log'}")
        started = time.time()
        with open(folder / "session.log", "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise SessionError(f"{mode} {corner}: session ran past {args.timeout} s")
        lines = (folder / "session.log").read_text(errors="replace").splitlines()
        errors = [line for line in lines if line.startswith("Error")]
        if result.returncode != 0 or errors or not complete(folder):
            for line in (errors or lines)[-12:]:
                say(f"  {line}")
            raise SessionError(f"{mode} {corner}: session failed (exit {result.returncode}), see {folder / 'session.log'}")
        marker.write_text(key)
        say(f"{mode} {corner}: session finished in {time.time() - started:.0f} s")
        return folder

    with ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        folders = list(pool.map(run, jobs))
    return {(job[2], job[3]): folder for job, folder in zip(jobs, folders)}


def complete(folder):
    summary = folder / "summary.tsv"
    return summary.is_file() and "complete\t1" in summary.read_text().splitlines()


def read_summary(folder):
    values = {}
    drivers = []
    for number, line in enumerate((folder / "summary.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise SessionError(f"{folder / 'summary.tsv'} line {number} cannot be read: {line!r}")
        key, value = fields
        if key == "unannotated_driver":
            drivers.append(value)
        else:
            values[key] = value
    values["unannotated_drivers"] = drivers
    for key in ("setup_wns_ps", "setup_tns_ps", "setup_violations", "hold_wns_ps", "hold_tns_ps",
                "hold_violations", "unannotated", "registers", "unclocked", "complete"):
        if key not in values:
            raise SessionError(f"{folder / 'summary.tsv'} has no {key}")
    return values


def read_arrivals(folder):
    rows = []
    for number, line in enumerate((folder / "arrivals.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("register", "latch", "macro") or fields[4] not in ("0", "1"):
            raise SessionError(f"{folder / 'arrivals.tsv'} line {number} cannot be read: {line!r}")
        kind, pin, late, early, port = fields
        if late == "none":
            rows.append((kind, pin, None, None, port == "1"))
            continue
        try:
            rows.append((kind, pin, float(late), float(early), port == "1"))
        except ValueError:
            raise SessionError(f"{folder / 'arrivals.tsv'} line {number} cannot be read: {line!r}")
    return rows


def fail_on_error(label, say, function, *arguments):
    try:
        return function(*arguments)
    except (SessionError, OSError) as error:
        say(str(error))
        print(f"{label} FAIL: {error}")
        sys.exit(1)
