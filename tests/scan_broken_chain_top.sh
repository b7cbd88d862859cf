#!/usr/bin/env bash
# Top-level scan shift on broken chains

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?top netlist or database}
engine=${2:?engine netlist}
chain=${3:-3}
position=${4:-200}
work=${SCAN_DEMO_WORK:-build/checks/demo_scan_pfe_top}
jobs=${CHECKS_JOBS:-2}
mkdir -p "$work"

shift_top() {
  scripts/scan_shift.py "$1" pfe_top --block "pfe_engine=$engine" --jobs "$jobs" --out "$2" "${@:3}"
}

# Rewrite one cell of the top netlist
# With "scan_input" the flop's SI goes back onto its D net, the state that
# scan_swap.tcl leaves before stitching. With "lockup" the latch becomes a
# buffer, so the chain still shifts in a zero-delay simulation.
break_cell() {
  python3 - "$netlist" "$work/intact/chains.json" "$chain" "$@" <<'EOF'
import json
import re
import sys

source, chains, chain, kind, index, target = sys.argv[1:]
entry = json.load(open(chains))[chain]
cell_name = entry["flops" if kind == "scan_input" else "lockups"][int(index)]
text = open(source).read()
escaped = "\\" + cell_name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", cell_name) else cell_name + " "
if " " + escaped not in text:
    sys.exit(f"scan_broken_chain_top: {cell_name} is not a cell of the top netlist")
start = text.rindex("\n", 0, text.index(" " + escaped)) + 1
end = text.index(";", start)
cell = text[start:end]
data = re.search(r"\.D\(([^)]*)\)", cell).group(1)
if kind == "scan_input":
    broken = re.sub(r"\.SI\([^)]*\)", lambda match: ".SI(" + data + ")", cell)
    print(f"scan_broken_chain_top: SI of {cell_name} (chain {chain}, flop {index}) moved onto {data.strip()}")
else:
    output = re.search(r"\.Q\(([^)]*)\)", cell).group(1)
    broken = f" BUFx2_ASAP7_75t_R {escaped} (.A({data}), .Y({output}))"
    print(f"scan_broken_chain_top: lockup latch {cell_name} (chain {chain}) replaced by a buffer")
open(target, "w").write(text[:start] + broken + text[end:])
EOF
}

# Trace the intact chains for reference
echo "scan_broken_chain_top: shifting the intact netlist"
if ! shift_top "$netlist" "$work/intact" > "$work/intact.log"; then
  tail -n 3 "$work/intact.log"
  echo "scan_broken_chain_top: FAIL, the intact netlist does not pass"
  exit 1
fi
tail -n 1 "$work/intact.log"
if [[ "$netlist" == *.odb ]]; then
  netlist=$work/intact/pfe_top.v
fi

# Break the chain in the top's own segment
break_cell scan_input "$position" "$work/broken.v"
echo "scan_broken_chain_top: shifting the broken netlist"
if shift_top "$work/broken.v" "$work/broken" --reference "$work/intact/chains.json" > "$work/broken.log"; then
  tail -n 1 "$work/broken.log"
  echo "scan_broken_chain_top: FAIL, the broken chain was not found"
  exit 1
fi
grep -E "^scan_shift: (trace|chain $chain: [0-9]+ of)" "$work/broken.log" || true
tail -n 1 "$work/broken.log"
if ! grep -q "^scan_shift: chain $chain: [0-9]* of [0-9]* bits differ" "$work/broken.log"; then
  echo "scan_broken_chain_top: FAIL, the simulation itself did not show the broken chain"
  exit 1
fi

# Take out the lockup latch behind engine 0
break_cell lockup 1 "$work/no_lockup.v"
echo "scan_broken_chain_top: shifting the netlist without the lockup latch"
if shift_top "$work/no_lockup.v" "$work/no_lockup" --reference "$work/intact/chains.json" > "$work/no_lockup.log"; then
  tail -n 1 "$work/no_lockup.log"
  echo "scan_broken_chain_top: FAIL, the missing lockup latch was not found"
  exit 1
fi
grep -E "^scan_shift: (trace|chain $chain: [0-9]+ of)" "$work/no_lockup.log" || true
tail -n 1 "$work/no_lockup.log"
if ! grep -q "^scan_shift: trace: chain $chain: .* without a lockup latch" "$work/no_lockup.log"; then
  echo "scan_broken_chain_top: FAIL, the trace did not name the missing lockup latch"
  exit 1
fi
echo "scan_broken_chain_top: PASS, the scan shift fails on a chain broken in the top and on a missing lockup latch"
