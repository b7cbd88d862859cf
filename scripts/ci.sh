#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named check and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Require a verdict line from signoff
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# Reference model
step model python3 -m unittest discover -s model -p 'test_*.py' -v

# Function checks at both levels
step engine_function signoff_step build/ci/engine_function.log signoff/pfe_engine.toml --only lock,design,bench,mutants --out build/ci/signoff_engine_function
step top_function signoff_step build/ci/top_function.log signoff/pfe_top.toml --only lock,design,bench,mutants --out build/ci/signoff_top_function

# Engine flow through global placement
step engine_place make engine-place

# Floorplan and scan targets on the placed engine
step engine_floorplan make check-engine-floorplan

# Early constraint checks
step engine_early signoff_step build/ci/engine_early.log signoff/pfe_engine.toml --early build/pfe_engine/placed.odb --out build/ci/signoff_engine_early
step top_early signoff_step build/ci/top_early.log signoff/pfe_top.toml --early build/pfe_top/synth.v --out build/ci/signoff_top_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
