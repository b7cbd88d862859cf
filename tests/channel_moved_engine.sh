#!/usr/bin/env bash
# Top channels with one engine moved

set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:?top database}
work=build/checks/demo_channels
rm -rf "$work"
mkdir -p "$work"

# Move engine 3 five microns to the east in a copy
cat > "$work/move_engine.py" <<PYTHON
import odb
database = odb.dbDatabase.create()
odb.read_db(database, "$odb")
block = database.getChip().getBlock()
engine = block.findInst("u_engine_3")
x, y = engine.getLocation()
engine.setPlacementStatus("PLACED")
engine.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
odb.write_db(database, "$work/moved.odb")
print("channel_moved_engine: u_engine_3 moved 5 um east")
PYTHON
echo "channel_moved_engine: moving an engine in a copy of $odb"
openroad -no_init -no_splash -exit -python "$work/move_engine.py" 2>&1 | grep '^channel_moved_engine:' \
  || { echo "channel_moved_engine: FAIL, the copy could not be written"; exit 1; }

# Run the check on the copy
echo "channel_moved_engine: running the channel check on the copy"
if openroad -no_init -no_splash -exit -python scripts/top_channels.py "$work/moved.odb" > "$work/check.log" 2>&1; then
  tail -n 3 "$work/check.log"
  echo "channel_moved_engine: FAIL, the wide channel was not found"
  exit 1
fi
grep -E "too wide|^TOP CHANNELS" "$work/check.log" || true
if ! grep -q "^TOP CHANNELS FAIL: 1 misses, first: u_engine_2 to u_engine_3: 1[45]\.[0-9]* um, over 12 um" "$work/check.log"; then
  echo "channel_moved_engine: FAIL, the check failed for another reason"
  exit 1
fi
echo "channel_moved_engine: PASS, the channel check fails on the widened channel"
