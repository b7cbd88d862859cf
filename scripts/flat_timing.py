#!/usr/bin/env python3
# Flat setup and hold timing across the hierarchy

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sta_sessions as sessions


def say(message):
    print(f"flat_timing: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the flat netlist at every corner and mode.")
    sessions.add_design_arguments(parser)
    args = parser.parse_args()

    folders = sessions.fail_on_error("FLAT TIMING", say, sessions.run_sessions, args, say)
    misses = []
    table = []
    for (corner, mode), folder in sorted(folders.items(), key=lambda item: (item[0][1], item[0][0])):
        summary = sessions.fail_on_error("FLAT TIMING", say, sessions.read_summary, folder)
        label = f"{mode} {corner}"
        try:
            figures = {key: float(summary[key]) for key in
                       ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "setup_violations", "hold_violations",
                        "unannotated")}
        except ValueError as error:
            say(f"{label}: {error}")
            print(f"FLAT TIMING FAIL: {label} summary cannot be read")
            sys.exit(1)
        table.append((label, figures))
        if figures["unannotated"]:
            misses.append(f"{label}: {int(figures['unannotated'])} loaded drivers without parasitics, "
                          f"for example {summary['unannotated_drivers'][0]}")
        for side in ("setup", "hold"):
            if figures[f"{side}_wns_ps"] < 0:
                misses.append(f"{label}: {side} WNS {figures[f'{side}_wns_ps']:.1f} ps, TNS {figures[f'{side}_tns_ps']:.1f} ps, "
                              f"{int(figures[f'{side}_violations'])} failing endpoints (paths in {folder / 'paths.rpt'})")

    say(f"{'mode corner':<12} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10}  (ps)")
    for label, figures in table:
        say(f"{label:<12} {figures['setup_wns_ps']:>10.1f} {figures['setup_tns_ps']:>11.1f} "
            f"{figures['hold_wns_ps']:>10.1f} {figures['hold_tns_ps']:>10.1f}")
    for miss in misses:
        say(f"miss: {miss}")
    scope = f"{args.top} with {len(args.block)} block parasitics at {args.corners.replace(',', ', ')} in {args.modes.replace(',', ', ')}"
    if misses:
        print(f"FLAT TIMING FAIL: {len(misses)} misses in {scope}, first: {misses[0]}")
        sys.exit(1)
    print(f"FLAT TIMING PASS: no negative setup or hold slack in {scope}")


if __name__ == "__main__":
    main()
