#!/usr/bin/env bash
# Reset check on a register without reset

set -euo pipefail
cd "$(dirname "$0")/.."

work=build/checks/demo_reset
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Drop the reset value of cd_valid
target=$work/rtl/engine/pfe_candidate_queue.sv
sed -i '/if (reset) begin/{n;s/cd_valid <= 1'"'"'b0;/cd_valid <= cd_valid;/}' "$target"
if diff -q rtl/engine/pfe_candidate_queue.sv "$target" > /dev/null; then
  echo "reset_missing: FAIL, the edit did not apply to $target"
  exit 1
fi
echo "reset_missing: reset of cd_valid removed in the copy:"
diff rtl/engine/pfe_candidate_queue.sv "$target" || true

# Run the check on the copy
echo "reset_missing: running the reset check on the copy"
if scripts/reset_xcheck.py pfe_engine --root "$work" --out "$work/check" > "$work/check.log"; then
  tail -n 1 "$work/check.log"
  echo "reset_missing: FAIL, the missing reset was not found"
  exit 1
fi
grep -m 3 "UNKNOWN" "$work/check.log" || true
tail -n 1 "$work/check.log"
if ! grep -q "^RESET XCHECK FAIL: pfe_engine has an unknown control output" "$work/check.log"; then
  echo "reset_missing: FAIL, the check stopped for another reason"
  exit 1
fi
echo "reset_missing: PASS, the reset check fails on the register without reset"
