#!/usr/bin/env python3
"""Fold the derates into the setup and hold arcs of a timing view.

write_timing_model leaves every set_timing_derate out of the view, and the
level that reads the view derates its cell delays but not its checks. So the
setup and hold arc of each input would hold the underated delays of the data
path and the clock tree behind it. This adds to each such arc what the
derates took from that input's worst slack in a session of the level alone
(derate_fold.tcl), and fails on an arc whose input has no figure.
"""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
VALUES = re.compile(r'values\((.*)\)')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
FOLDED = {"setup_rising": "setup_ps", "hold_rising": "hold_ps"}


def fail(message):
    print(f"fold_views: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["port", "setup_ps", "hold_ps"]:
        fail(f"{path} has no header 'port setup_ps hold_ps'")
    header = lines[0].split("\t")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} cannot be read: {line!r}")
        row = dict(zip(header, fields))
        for key in ("setup_ps", "hold_ps"):
            if row[key] != "none":
                try:
                    row[key] = float(row[key])
                except ValueError:
                    fail(f"{path} line {number}: {key} is not a number: {row[key]!r}")
        rows[row["port"]] = row
    if not rows:
        fail(f"{path} names no port")
    return rows


def shift_values(line, delta):
    match = VALUES.search(line)
    if not match:
        return line, 0
    count = 0

    def shift(number):
        nonlocal count
        count += 1
        return f"{float(number.group(0)) + delta:.5f}"

    inner = NUMBER.sub(shift, match.group(1))
    return line[:match.start(1)] + inner + line[match.end(1):], count


def fold(view_text, rows, note):
    out = []
    pin = None
    depth = 0
    pin_depth = None
    timing_depth = None
    timing_lines = []
    folded = {"setup_rising": 0, "hold_rising": 0}
    deltas = []
    for line in view_text.splitlines():
        if timing_depth is None:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                pin_depth = depth
            if re.match(r"^\s*timing\(\)\s*{", line) and pin is not None:
                timing_depth = depth
                timing_lines = []
        if timing_depth is not None:
            timing_lines.append(line)
        else:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth == timing_depth:
            out.extend(fold_timing(pin, timing_lines, rows, folded, deltas))
            timing_depth = None
        if pin is not None and depth == pin_depth:
            pin = None
            pin_depth = None
    if depth != 0:
        fail("the view's braces do not balance")
    text = "\n".join(out) + "\n"
    text, replaced = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"\s*;', lambda m: f'{m.group(1)}"{note}";', text,
                             count=1, flags=re.M)
    if not replaced:
        fail("the view has no library comment to state the fold in")
    return text, folded, deltas


def fold_timing(pin, lines, rows, folded, deltas):
    kind = None
    for line in lines:
        match = TIMING_TYPE.match(line)
        if match:
            kind = match.group(1)
    if kind not in FOLDED:
        return lines
    row = rows.get(pin)
    if row is None or row[FOLDED[kind]] == "none":
        fail(f"pin {pin} has a {kind} arc and no derate figure")
    delta = row[FOLDED[kind]]
    result = []
    shifted = 0
    for line in lines:
        line, count = shift_values(line, delta)
        shifted += count
        result.append(line)
    if not shifted:
        fail(f"pin {pin}: its {kind} arc holds no values")
    folded[kind] += 1
    deltas.append(delta)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, type=Path, help="view as write_timing_model wrote it")
    parser.add_argument("--table", required=True, type=Path, help="derate figures from derate_fold.tcl")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    for path in (args.view, args.table):
        if not path.is_file():
            fail(f"no such file {path}")
    rows = read_table(args.table)
    note = (f"Setup and hold arcs of the inputs include the derates, added by "
            f"flow/handoff/fold_views.py from {args.table.name}")
    text, folded, deltas = fold(args.view.read_text(), rows, note)
    if not folded["setup_rising"] and not folded["hold_rising"]:
        fail(f"{args.view} has no setup or hold arc")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"handoff: folded the derates into {folded['setup_rising']} setup and {folded['hold_rising']} hold arcs "
          f"of {args.out.name}, {min(deltas):.1f} to {max(deltas):.1f} ps")


if __name__ == "__main__":
    main()
