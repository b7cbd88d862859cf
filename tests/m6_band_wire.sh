#!/usr/bin/env bash
# M6 bands with a wire in one band and an abstract that blocks another

set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:?engine database}
lef=${2:?engine abstract}
work=build/checks/demo_bands
rm -rf "$work"
mkdir -p "$work"

# Route one signal net across band 3 on M6 in a copy of the database
cat > "$work/add_wire.py" <<PYTHON
import odb
database = odb.dbDatabase.create()
odb.read_db(database, "$odb")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITermCount() > 1)
if net.getWire() is not None:
    odb.dbWire_destroy(net.getWire())
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(database.getTech().findLayer("M6"), "ROUTED")
encoder.addPoint(50 * dbu, 41 * dbu)
encoder.addPoint(60 * dbu, 41 * dbu)
encoder.end()
odb.write_db(database, "$work/wired.odb")
print(f"m6_band_wire: {net.getName()} routed on M6 at y 41 um")
PYTHON
echo "m6_band_wire: adding a wire to a copy of $odb"
openroad -no_init -no_splash -exit -python "$work/add_wire.py" 2>&1 | grep '^m6_band_wire:' \
  || { echo "m6_band_wire: FAIL, the copy could not be written"; exit 1; }

# Block band 5 in a copy of the abstract
awk '/^  OBS/ { obs = 1 } { print } obs && /LAYER M6 ;/ { print "     RECT  0 61.000 245.484 62.000 ;"; obs = 0 }' "$lef" > "$work/blocked.lef"
if cmp -s "$lef" "$work/blocked.lef"; then
  echo "m6_band_wire: FAIL, the abstract has no M6 obstruction to extend"
  exit 1
fi
echo "m6_band_wire: an M6 obstruction at y 61 to 62 um added to a copy of $lef"

# Run the check on both copies
echo "m6_band_wire: running the band check on the copies"
if openroad -no_init -no_splash -exit -python scripts/m6_bands.py "$work/wired.odb" --lef "$work/blocked.lef" > "$work/check.log" 2>&1; then
  tail -n 3 "$work/check.log"
  echo "m6_band_wire: FAIL, the shapes in the bands were not found"
  exit 1
fi
grep -E "miss:|^M6 BANDS" "$work/check.log" || true
if ! grep -q "^M6 BANDS FAIL: 2 shapes" "$work/check.log" || ! grep -q "miss: signal wire .* in band 3" "$work/check.log" \
    || ! grep -q "miss: abstract obstruction on M6 at y 61.000 to 62.000 um covers band 5" "$work/check.log"; then
  echo "m6_band_wire: FAIL, the check failed for another reason"
  exit 1
fi
echo "m6_band_wire: PASS, the band check fails on the wire and on the blocked abstract"
