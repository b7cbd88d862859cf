#!/usr/bin/env bash
# Clock skew with one register clocked late

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?engine netlist}
spef=${2:?engine parasitics}
corner=${3:-FF}
work=build/checks/demo_skew
rm -rf "$work"
mkdir -p "$work"

# Put 24 buffers in front of one register's clock pin
echo "skew_late_register: delaying one register's clock in a copy of $netlist"
python3 tests/netlist_edit.py "$netlist" pfe_engine "$work/late.v" --delay-pin CLK --count 24 \
  --spef "${spef//\{corner\}/$corner}" --spef-out "$work/late_$corner.spef" | tee "$work/edit.log"
flop=$(sed -n 's/^netlist_edit: flop //p' "$work/edit.log")

# Run the skew check on the copy
echo "skew_late_register: running the skew check at $corner on the copy"
if scripts/clock_skew.py --top pfe_engine --netlist "$work/late.v" --spef "$work/late_{corner}.spef" \
    --sdc constraints/pfe_engine.sdc --corners "$corner" --modes func --out "$work/check" \
    --limit-skew 80 --limit-port 40 > "$work/check.log" 2>&1; then
  tail -n 3 "$work/check.log"
  echo "skew_late_register: FAIL, the late register was not found"
  exit 1
fi
grep -E "registers from|^CLOCK SKEW" "$work/check.log" || true
if ! grep -F "registers from" "$work/check.log" | grep -qF "(${flop}/CLK), spread" \
    || [ "$(grep -c "miss:" "$work/check.log")" != 1 ]; then
  echo "skew_late_register: FAIL, the check failed for another reason"
  exit 1
fi
echo "skew_late_register: PASS, the skew check fails with $flop as the latest register"
