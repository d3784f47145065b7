#!/usr/bin/env bash
# usage: tests/ci.sh   (from make ci; every step runs, and the run fails if any step fails)
# The two chips run side by side, each on CI_THREADS threads, and the steps of one chip one after another.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
threads=${CI_THREADS:-6}
rm -rf "$logs"
mkdir -p "$logs/64k" "$logs/32k" "$logs/both"

step() {
  local chip=$1 name=$2
  shift 2
  local start
  start=$(date +%s)
  if "$@" > "$logs/$chip/$name.log" 2>&1; then
    echo "PASS $chip $name ($(( $(date +%s) - start )) s)" >> "$logs/$chip/results"
  else
    {
      echo "FAIL $chip $name ($(( $(date +%s) - start )) s), last lines of $logs/$chip/$name.log:"
      tail -n 15 "$logs/$chip/$name.log" | sed 's/^/    /'
    } >> "$logs/$chip/results"
  fi
}

chip_steps() {
  local chip=$1
  local make=(env -u RESULTS -u BANK_MACRO -u RTL_DEFINES make --no-print-directory CHIP="$chip" LAYOUT_THREADS="$threads" TOOL_THREADS="$threads")

  # function
  step "$chip" bench "${make[@]}" bench
  step "$chip" latency "${make[@]}" latency
  step "$chip" xcheck "${make[@]}" xcheck
  step "$chip" spi-reset "${make[@]}" spi-reset
  step "$chip" signoff-function "${make[@]}" signoff-function

  # flow through global placement, its gate, equivalence, scan flush and early sign-off
  step "$chip" flow "${make[@]}" ci-flow

  # legalized placement against the floorplan and pad targets
  step "$chip" floorplan "${make[@]}" floorplan-check
  step "$chip" pads "${make[@]}" pads-check
}

start=$(date +%s)
chip_steps 64k &
chip_steps 32k &

# both case sets against their generator and their core periods, the transmit reset bench, and the RTL
# against release 5.1's
{
  step both cases-check make --no-print-directory cases-check
  step both tx-reset make --no-print-directory tx-reset
  step both case-period make --no-print-directory case-period
  step both rtl-equivalence make --no-print-directory rtl-equivalence TOOL_THREADS=2 LAYOUT_THREADS=2
} &
wait

cat "$logs/both/results" "$logs/64k/results" "$logs/32k/results"
passed=$(cat "$logs"/*/results | grep -c '^PASS')
failed=$(cat "$logs"/*/results | grep -c '^FAIL')
echo "${passed} passed, ${failed} failed, $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
