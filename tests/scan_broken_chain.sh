#!/usr/bin/env bash
# Scan shift on a broken chain

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
top=${2:?top module}
chain=${3:-3}
position=${4:-200}
work=build/checks/demo_scan_${top}
mkdir -p "$work"

# Trace the intact chains for reference
echo "scan_broken_chain: shifting the intact netlist"
if ! scripts/scan_shift.py "$netlist" "$top" --out "$work/intact" > "$work/intact.log"; then
  tail -n 3 "$work/intact.log"
  echo "scan_broken_chain: FAIL, the intact netlist does not pass"
  exit 1
fi
tail -n 1 "$work/intact.log"
if [[ "$netlist" == *.odb ]]; then
  netlist=$work/intact/$top.v
fi

# Move one scan input back onto the flop's D net
# This is the state scan_swap.tcl leaves before stitching, so it stands for a
# missed stitch.
python3 - "$netlist" "$work/intact/chains.json" "$chain" "$position" "$work/broken.v" <<'EOF'
import json
import re
import sys

source, chains, chain, position, target = sys.argv[1:]
flop = json.load(open(chains))[chain]["flops"][int(position)]
text = open(source).read()
escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else flop + " "
start = text.index(" " + escaped) + 1
end = text.index(";", start)
cell = text[start:end]
d_net = re.search(r"\.D\(([^)]*)\)", cell).group(1)
broken = re.sub(r"\.SI\([^)]*\)", lambda match: ".SI(" + d_net + ")", cell)
open(target, "w").write(text[:start] + broken + text[end:])
print(f"scan_broken_chain: SI of {flop} (chain {chain}, flop {position}) moved onto {d_net.strip()}")
EOF

# Shift the broken copy against the intact chains
echo "scan_broken_chain: shifting the broken netlist"
if scripts/scan_shift.py "$work/broken.v" "$top" --out "$work/broken" --reference "$work/intact/chains.json" > "$work/broken.log"; then
  tail -n 1 "$work/broken.log"
  echo "scan_broken_chain: FAIL, the broken chain was not found"
  exit 1
fi
grep -E "^scan_shift: (trace|chain $chain: [0-9]+ of)" "$work/broken.log" || true
tail -n 1 "$work/broken.log"
if ! grep -q "^scan_shift: chain $chain: [0-9]* of [0-9]* bits differ" "$work/broken.log"; then
  echo "scan_broken_chain: FAIL, the simulation itself did not show the broken chain"
  exit 1
fi
echo "scan_broken_chain: PASS, the scan shift simulation fails on the broken chain"
