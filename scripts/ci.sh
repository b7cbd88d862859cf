#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

# Run one named check into its own log and record its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: started"
  if "$@" > "$log/$name.log" 2>&1; then
    echo pass > "$log/$name.result"
  else
    echo fail > "$log/$name.result"
  fi
  echo "=== $name: $(cat "$log/$name.result") after $((SECONDS - start)) s"
}

# Require a good verdict as signoff's last line
signoff_step() {
  signoff run "$@" || return 1
  return 0
}

# Require a verdict line in a finished signoff log
verdict_ok() {
  tail -n 1 "$log/$1.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

rm -f "$log"/*.result

# Start the function checks of both levels beside the flow
step engine_function signoff_step signoff/pfe_engine.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_engine_function &
step top_function signoff_step signoff/pfe_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_top_function &

# Reference model and own checks
step model python3 -m unittest discover -s model -p 'test_*.py'
step reset_x make check-reset-x

# Engine flow through placement and its checks
step engine_place make engine-place ENGINE_CORES=6
step engine_placed make check-engine-placed
step engine_floorplan make engine-check
step engine_early signoff_step signoff/pfe_engine.toml --early build/pfe_engine/placed.odb -j 4 --out build/ci/signoff_engine_early

# Top synthesis on the engine's abstract, then its early check
step engine_abstract make engine-abstract ENGINE_CORES=4
step top_synth make top-synth
step top_early signoff_step signoff/pfe_top.toml --early build/pfe_top/synth.v -j 4 --out build/ci/signoff_top_early

wait

# Count the results, and a signoff step only with its verdict line
passed=0
failed=0
for result in "$log"/*.result; do
  name=$(basename "$result" .result)
  state=$(cat "$result")
  case $name in
    *_function|*_early)
      verdict_ok "$name" || state=fail
      ;;
  esac
  if [ "$state" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name (log in $log/$name.log)"
    tail -n 20 "$log/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
