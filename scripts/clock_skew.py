#!/usr/bin/env python3
# Clock skew on the final layout

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sta_sessions as sessions


def say(message):
    print(f"clock_skew: {message}", flush=True)


def spread(values):
    return max(values) - min(values) if values else 0.0


def judge(corner, mode, rows, blocks, args, misses):
    label = f"{mode} {corner}"
    # Each pin's arrival is taken midway between its early and late arrival,
    # so the OCV derates on the shared part of the tree cancel.
    unclocked = [pin for kind, pin, late, _, _ in rows if kind != "macro" and late is None]
    registers = [(pin, (late + early) / 2, port) for kind, pin, late, early, port in rows
                 if kind == "register" and late is not None]
    macros = [(pin, (late + early) / 2) for kind, pin, late, early, _ in rows if kind == "macro" and late is not None]
    if unclocked:
        misses.append(f"{label}: {len(unclocked)} registers without a clock arrival, for example {unclocked[0]}")
    if not registers:
        misses.append(f"{label}: no register found")
        return

    # Whole spread across the hierarchy
    arrivals = [late for _, late, _ in registers]
    early_pin = min(registers, key=lambda item: item[1])
    late_pin = max(registers, key=lambda item: item[1])
    whole = spread(arrivals)
    say(f"{label}: {len(registers)} registers from {early_pin[1]:.1f} ps ({early_pin[0]}) "
        f"to {late_pin[1]:.1f} ps ({late_pin[0]}), spread {whole:.1f} ps, limit {args.limit_skew:g} ps")
    if whole > args.limit_skew:
        misses.append(f"{label}: register spread {whole:.1f} ps over {args.limit_skew:g} ps")

    # Spread inside each block
    def inside(pin, instance):
        return pin.startswith(instance + "/")

    for instance in blocks:
        own = [late for pin, late, _ in registers if inside(pin, instance)]
        if not own:
            misses.append(f"{label}: no register found inside {instance}")
            continue
        block_spread = spread(own)
        say(f"{label}: {instance}: {len(own)} registers from {min(own):.1f} to {max(own):.1f} ps, "
            f"spread {block_spread:.1f} ps, limit {args.block_limit_skew:g} ps")
        if block_spread > args.block_limit_skew:
            misses.append(f"{label}: {instance} register spread {block_spread:.1f} ps over {args.block_limit_skew:g} ps")

    # Port registers against the mean of the level's own registers
    level = [(pin, late, port) for pin, late, port in registers if not any(inside(pin, instance) for instance in blocks)]
    if not level:
        misses.append(f"{label}: the top module has no register of its own")
        return
    mean = statistics.fmean(late for _, late, _ in level)
    ports = [(pin, late) for pin, late, port in level if port]
    if not ports:
        misses.append(f"{label}: no register on a port path")
    else:
        worst_pin, worst_late = max(ports, key=lambda item: abs(item[1] - mean))
        offset = worst_late - mean
        say(f"{label}: mean of {len(level)} level registers {mean:.1f} ps; {len(ports)} port registers, "
            f"worst {offset:+.1f} ps ({worst_pin}), limit {args.limit_port:g} ps")
        if abs(offset) > args.limit_port:
            misses.append(f"{label}: port register {worst_pin} {offset:+.1f} ps from the mean, over {args.limit_port:g} ps")

    # Macro clock pins, reported alone
    if macros:
        macro_arrivals = [late for _, late in macros]
        say(f"{label}: {len(macros)} macro clock pins from {min(macro_arrivals):.1f} to {max(macro_arrivals):.1f} ps, "
            f"mean {statistics.fmean(macro_arrivals) - mean:+.1f} ps from the level's register mean (not judged)")


def main():
    parser = argparse.ArgumentParser(description="Spread of the register clock arrivals on a final layout.")
    sessions.add_design_arguments(parser)
    parser.add_argument("--limit-skew", type=float, required=True, help="largest register spread in ps")
    parser.add_argument("--limit-port", type=float, default=40.0, help="largest port register offset from the mean in ps")
    parser.add_argument("--block-limit-skew", type=float, default=80.0, help="largest spread inside one block in ps")
    args = parser.parse_args()

    folders = sessions.fail_on_error("CLOCK SKEW", say, sessions.run_sessions, args, say)
    blocks = sessions.block_instances(args)
    misses = []
    for (corner, mode), folder in sorted(folders.items()):
        rows = sessions.fail_on_error("CLOCK SKEW", say, sessions.read_arrivals, folder)
        summary = sessions.fail_on_error("CLOCK SKEW", say, sessions.read_summary, folder)
        if summary["unannotated"] != "0":
            misses.append(f"{mode} {corner}: {summary['unannotated']} loaded drivers without parasitics, "
                          f"for example {summary['unannotated_drivers'][0]}")
        judge(corner, mode, rows, blocks, args, misses)

    for miss in misses:
        say(f"miss: {miss}")
    scope = f"{args.top} at {args.corners.replace(',', ', ')} in {args.modes.replace(',', ', ')}"
    if misses:
        print(f"CLOCK SKEW FAIL: {len(misses)} misses in {scope}, first: {misses[0]}")
        sys.exit(1)
    print(f"CLOCK SKEW PASS: {scope} within {args.limit_skew:g} ps of spread and {args.limit_port:g} ps at the ports")


if __name__ == "__main__":
    main()
