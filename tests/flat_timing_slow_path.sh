#!/usr/bin/env bash
# Flat timing with a slow path into one register

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?engine netlist}
spef=${2:?engine parasitics}
corner=${3:-SS}
work=build/checks/demo_timing
rm -rf "$work"
mkdir -p "$work"

# Put sixty buffers in front of one register's data pin
echo "flat_timing_slow_path: delaying one register's data in a copy of $netlist"
python3 tests/netlist_edit.py "$netlist" pfe_engine "$work/slow.v" --delay-pin D --count 60 \
  --spef "${spef//\{corner\}/$corner}" --spef-out "$work/slow_$corner.spef" | tee "$work/edit.log"
flop=$(sed -n 's/^netlist_edit: flop //p' "$work/edit.log")

# Run the timing check on the copy
echo "flat_timing_slow_path: running the flat timing check at $corner on the copy"
if scripts/flat_timing.py --top pfe_engine --netlist "$work/slow.v" --spef "$work/slow_{corner}.spef" \
    --sdc constraints/pfe_engine.sdc --corners "$corner" --modes func --out "$work/check" > "$work/check.log" 2>&1; then
  tail -n 3 "$work/check.log"
  echo "flat_timing_slow_path: FAIL, the slow path was not found"
  exit 1
fi
grep -E "setup WNS|^flat_timing: func|^FLAT TIMING" "$work/check.log" || true
if ! grep -q "^FLAT TIMING FAIL: 1 misses .* setup WNS -" "$work/check.log" \
    || ! grep -A 3 "^Endpoint" "$work/check/func_$corner/paths.rpt" | head -n 3 | grep -qF "$flop"; then
  echo "flat_timing_slow_path: FAIL, the check failed for another reason"
  exit 1
fi
echo "flat_timing_slow_path: PASS, the flat timing check fails on the path into $flop"
