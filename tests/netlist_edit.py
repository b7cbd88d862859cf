#!/usr/bin/env python3
# Netlist faults for the check demonstrations

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import netlist as reader

FLOP = re.compile(r"^SDF[HL]x\d")


def say(message):
    print(f"netlist_edit: {message}", flush=True)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


FLOP_PIN = "@FLOP_PIN@"


def name_pattern(name):
    """An instance name as a SPEF writes it, with or without escapes."""
    return "".join(re.escape(char) if re.match(r"[A-Za-z0-9_]", char) else r"\\?" + re.escape(char) for char in name)


def spef_pattern(name, pin):
    """A flop pin as a SPEF writes it, with or without escapes."""
    return re.compile(name_pattern(name) + ":" + pin + r"(?=\s)")


def move_spef_pin(spef, flop, pin, new_pin, added):
    """Hand the flop pin's node on its old net to the chain's first cell."""
    match = spef_pattern(flop, pin).search(spef)
    if match is None:
        # A SPEF with a name map writes the pin by the name's index
        mapped = re.search(r"^\*(\d+) " + name_pattern(flop) + r"\s*$", spef, re.M)
        if mapped is not None:
            match = re.compile(r"\*" + mapped.group(1) + ":" + pin + r"(?=\s)").search(spef)
    if match is None:
        raise SystemExit(f"netlist_edit: {flop}:{pin} not found in the parasitics")
    token = match.group(0)
    spef = spef.replace(token, new_pin)
    return spef.rstrip("\n") + "\n\n" + "\n".join(added).replace(FLOP_PIN, token) + "\n"


def instance_text(text, name):
    start = text.find(" " + escaped(name) + " ")
    if start < 0:
        start = text.find(" " + escaped(name) + "(")
    if start < 0:
        raise SystemExit(f"netlist_edit: instance {name} not found in the netlist text")
    start += 1
    end = text.index(";", start)
    return start, end


def connection(cell, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", cell)
    if match is None:
        raise SystemExit(f"netlist_edit: no pin {pin} in {cell[:80]}")
    return match


def insert_chain(text, design, pin, count, cell, prefix, spef_lines):
    """Put a chain of buffers in front of one flop's pin."""
    flops = sorted(instance.name for instance in design.instances if FLOP.match(instance.master))
    if not flops:
        raise SystemExit("netlist_edit: no scan flop in the netlist")
    flop = flops[len(flops) // 2]
    start, end = instance_text(text, flop)
    original = text[start:end]
    match = connection(original, pin)
    source = match.group(1).strip()
    nets = [f"{prefix}_net_{index}" for index in range(count)]
    edited = original[:match.start(1)] + nets[-1] + original[match.end(1):]
    wires = [f" wire {net};" for net in nets]
    cells = []
    previous = source
    for index, net in enumerate(nets):
        cells.append(f" {cell} {prefix}_{index} (.A({previous}), .Y({net}));")
        load = f"{prefix}_{index + 1}:A" if index + 1 < count else f"{FLOP_PIN}"
        spef_lines += [f"*D_NET {net} 0.5", "*CONN", f"*I {prefix}_{index}:Y O", f"*I {load} I",
                       "*CAP", f"1 {net}:1 0.5", "*RES", f"1 {prefix}_{index}:Y {net}:1 0.01", f"2 {net}:1 {load} 0.01",
                       "*END", ""]
        previous = net
    say(f"{count} {cell} cells put in front of {flop}/{pin} (was {source})")
    text = text[:start] + edited + text[end:]
    close = text.rindex("endmodule")
    return text[:close] + "\n".join(wires + cells) + "\n" + text[close:], flop


def unreset(text, design, port):
    """Feed the flop behind an output port from its own output, so no reset reaches it."""
    drivers = {}
    for instance in design.instances:
        for pin_name, nets in instance.pins.items():
            if pin_name in ("Y", "QN", "Q"):
                for net in nets:
                    drivers[net] = (instance, pin_name)
    net = port
    for _ in range(20):
        net = design.assigns.get(net, net)
        if net not in drivers:
            raise SystemExit(f"netlist_edit: {net} has no driver")
        instance, pin_name = drivers[net]
        if FLOP.match(instance.master):
            break
        if not instance.master.startswith(("BUF", "INV", "HB")):
            raise SystemExit(f"netlist_edit: {port} is driven through {instance.master} {instance.name}")
        net = instance.pins["A"][0]
    else:
        raise SystemExit(f"netlist_edit: no flop found behind {port}")
    start, end = instance_text(text, instance.name)
    cell = text[start:end]
    data = connection(cell, "D")
    output = connection(cell, "QN").group(1).strip()
    cell = cell[:data.start(1)] + output + cell[data.end(1):]
    say(f"D of {instance.name}, which drives {port}, now comes from its own QN ({output})")
    return text[:start] + cell + text[end:], instance.name


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--delay-pin", choices=["CLK", "D"], help="put a buffer chain in front of this pin of one flop")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--spef", help="parasitics to copy, with the new nets added")
    parser.add_argument("--spef-out")
    parser.add_argument("--unreset", metavar="PORT", help="take the reset from the flop behind this output port")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    design = reader.read(args.netlist, args.top)
    if args.delay_pin:
        spef_lines = []
        text, flop = insert_chain(text, design, args.delay_pin, args.count, args.cell, "demo_delay", spef_lines)
        if args.spef:
            spef = move_spef_pin(Path(args.spef).read_text(), flop, args.delay_pin, "demo_delay_0:A", spef_lines)
            Path(args.spef_out).write_text(spef)
            say(f"{args.count} nets added to a copy of {args.spef}")
        print(f"netlist_edit: flop {flop}")
    elif args.unreset:
        text, flop = unreset(text, design, args.unreset)
        print(f"netlist_edit: flop {flop}")
    else:
        raise SystemExit("netlist_edit: nothing to do")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
