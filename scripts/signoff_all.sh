#!/usr/bin/env bash
# Full sign-off of both levels
set -u
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-4}
log=build/signoff_all
mkdir -p "$log"
rm -f "$log"/*.result

# Run one named step into its own log and record its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: started $(date '+%H:%M')"
  if "$@" > "$log/$name.log" 2>&1; then
    echo pass > "$log/$name.result"
  else
    echo fail > "$log/$name.result"
  fi
  echo "=== $name: $(cat "$log/$name.result") after $((SECONDS - start)) s"
  tail -n 1 "$log/$name.log"
}

# Count a signoff run as passed only with SIGNOFF PASS as its last line
signoff_level() {
  local name=$1
  signoff run "signoff/$name.toml" --record -j "$jobs" --out "build/signoff/$name"
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log/signoff_$name.log")
  echo "signoff_all: $name exit $status, $verdict"
  [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* ]]
}

# Clock slew needs an own check only where an SDC limits it
clock_slew() {
  if grep -n 'set_max_transition.*-clock_path' constraints/*.sdc; then
    echo "CLOCK SLEW FAIL: an SDC limits the clock slew, and no script measures it on the final layout"
    return 1
  fi
  echo "CLOCK SLEW PASS: no SDC sets a clock slew limit, so no own measurement is needed"
}

# Build every level to GDS, the top on the final engine's views
step build_engine make engine-views ENGINE_CORES="$jobs"
step build_top make top-final ENGINE_LEF=build/pfe_engine/views/pfe_engine.lef \
  ENGINE_LIB=build/pfe_engine/views/pfe_engine_slow.lib

# Sign-off runs, the engine first, since the top's levels check reads its verdict
step signoff_pfe_engine signoff_level pfe_engine
step signoff_pfe_top signoff_level pfe_top

# Own checks on the final layouts
step skew_engine make final-skew-engine
step skew_top make final-skew-top
step flat_timing make final-timing
step utilization make final-utilization
step channels make final-channels
step m6_bands make final-m6-bands
step reset_rtl make check-reset-x
step reset_engine make final-reset-engine
step reset_top make final-reset-top
step vt_engine make final-vt-engine
step vt_top make final-vt-top
step vt_design make final-vt-design
step scan_engine make final-scan-engine
step scan_top make final-scan-top
step clock_slew clock_slew
step ir_window make final-ir-window
step ir_assembled make final-ir-assembled

# Hand-off views of both levels, and the top timed on the engine's views
# against flat timing at every engine boundary
step handoff make handoff-views handoff-check HANDOFF_THREADS=$(( jobs > 3 ? jobs / 2 : 1 ))

# Summary of every item
passed=0
failed=0
echo
echo "make signoff summary"
for result in "$log"/*.result; do
  name=$(basename "$result" .result)
  state=$(cat "$result")
  printf '  %-20s %-5s %s\n' "$name" "$state" "$(grep -v '^make' "$log/$name.log" | tail -n 1 | cut -c1-120)"
  if [ "$state" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed (logs in $log)"
[ "$failed" -eq 0 ]
