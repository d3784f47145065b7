#!/usr/bin/env bash
# usage: tests/ci.sh   (from make ci; every step runs, and the run fails if any step fails)
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# function
step bench make bench
step case-period make case-period
step latency bash tests/latency/run.sh
step xcheck make xcheck
step signoff-function make signoff-function

# the ECO's patches on copies of the frozen sources, and its lock, design and bench checks
step eco-function make eco-signoff-function

# flow through global placement, its gate, equivalence, scan flush and early sign-off
step flow make ci-flow

# legalized placement against the floorplan and pad targets
step floorplan make floorplan-check
step pads make pads-check

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
