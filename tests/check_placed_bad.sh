#!/usr/bin/env bash
# Placed-database check on a broken copy
set -u
cd "$(dirname "$0")/.."
odb=${1:-build/pfe_engine/placed.odb}
work=build/checks/check_placed_bad
mkdir -p "$work"

# Take one cell's VDD pin off its net and move one macro onto another
cat > "$work/break.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    [\$inst findITerm VDD] disconnect
    puts "break: VDD of [\$inst getName] disconnected"
    break
  }
}
set macros {}
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    lappend macros \$inst
  }
}
set first [lindex \$macros 0]
set second [lindex \$macros 1]
\$second setPlacementStatus PLACED
\$second setLocation {*}[\$first getLocation]
puts "break: [\$second getName] moved onto [\$first getName]"
write_db $work/broken.odb
TCL
echo "check_placed_bad: breaking a copy of $odb"
openroad -exit -no_init "$work/break.tcl" 2>&1 | grep '^break:' || { echo "check_placed_bad: FAIL could not break the copy"; exit 1; }

# Run the check, which must fail on both faults
CHECK_ODB=$work/broken.odb openroad -exit -no_init flow/common/check_placed.tcl > "$work/check.log" 2>&1
status=$?
grep '^check_placed:' "$work/check.log"
if [ $status -ne 0 ] && grep -q 'supply pins are on no net' "$work/check.log" && grep -q 'overlap' "$work/check.log"; then
  echo "check_placed_bad: PASS the check failed on the broken copy"
  exit 0
fi
echo "check_placed_bad: FAIL the check did not fail on the broken copy"
exit 1
