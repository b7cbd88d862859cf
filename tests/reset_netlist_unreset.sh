#!/usr/bin/env bash
# Reset check on a final netlist with one register cut from its reset

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?engine netlist}
work=build/checks/demo_reset_netlist
rm -rf "$work"
mkdir -p "$work"

# Feed the register behind cd_valid from its own output
echo "reset_netlist_unreset: cutting the reset of cd_valid in a copy of $netlist"
python3 tests/netlist_edit.py "$netlist" pfe_engine "$work/unreset.v" --unreset cd_valid

# Run the check on the copy
echo "reset_netlist_unreset: running the reset check on the copy"
if scripts/reset_xcheck.py pfe_engine --netlist "$work/unreset.v" --out "$work/check" > "$work/check.log" 2>&1; then
  tail -n 1 "$work/check.log"
  echo "reset_netlist_unreset: FAIL, the register without reset was not found"
  exit 1
fi
grep -m 3 "UNKNOWN" "$work/check.log" || true
tail -n 1 "$work/check.log"
if ! grep -q "^RESET XCHECK FAIL: pfe_engine has an unknown control output in 32 of 32 cycles after reset in the netlist" "$work/check.log"; then
  echo "reset_netlist_unreset: FAIL, the check stopped for another reason"
  exit 1
fi
echo "reset_netlist_unreset: PASS, the reset check fails on the netlist with cd_valid cut from its reset"
