#!/usr/bin/env bash
# Engine utilization with two macros too many

set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:?engine database}
work=build/checks/demo_utilization
rm -rf "$work"
mkdir -p "$work"

# Place two more bank macros in a copy
cat > "$work/add_macros.py" <<PYTHON
import odb
database = odb.dbDatabase.create()
odb.read_db(database, "$odb")
block = database.getChip().getBlock()
master = database.findMaster("fakeram_256x64")
for index in range(2):
    instance = odb.dbInst_create(block, master, f"demo_extra_bank_{index}")
    instance.setLocation(20000 * (index + 1), 20000)
    instance.setPlacementStatus("PLACED")
odb.write_db(database, "$work/extra.odb")
print("utilization_extra_macro: two fakeram_256x64 instances added")
PYTHON
echo "utilization_extra_macro: adding two bank macros to a copy of $odb"
openroad -no_init -no_splash -exit -python "$work/add_macros.py" 2>&1 | grep '^utilization_extra_macro:' \
  || { echo "utilization_extra_macro: FAIL, the copy could not be written"; exit 1; }

# Run the check on the copy
echo "utilization_extra_macro: running the utilization check on the copy"
if openroad -no_init -no_splash -exit -python scripts/engine_utilization.py "$work/extra.odb" > "$work/check.log" 2>&1; then
  tail -n 3 "$work/check.log"
  echo "utilization_extra_macro: FAIL, the utilization above the range was not found"
  exit 1
fi
grep -E "^engine_utilization|^UTILIZATION" "$work/check.log" || true
if ! grep -q "^UTILIZATION FAIL: .* outside " "$work/check.log"; then
  echo "utilization_extra_macro: FAIL, the check failed for another reason"
  exit 1
fi
echo "utilization_extra_macro: PASS, the utilization check fails with two macros too many"
