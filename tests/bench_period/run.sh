#!/usr/bin/env bash
# usage: tests/bench_period/run.sh [CASES]   (CASES: a case folder to run in place of the regenerated one)
# Runs commit and resets_rx on the RTL at design.json's core period, on cases whose sync_out
# expectations are computed at that period.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${BENCH_PERIOD_OUT:-build/verif/bench_period}
runs=(commit resets_rx)
mkdir -p "$work"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

cases=${1:-}
if [ -z "$cases" ]; then
  cases=$work/cases
  python3 tests/bench_period/gen_cases_at_period.py --out "$cases" "${runs[@]}"
fi

BENCH_OUT=$work/bench bash tb/run.sh workload > "$work/build.log" 2>&1 || true
bench=$work/bench/obj/esc_tb
[ -x "$bench" ] || { echo "FAIL the bench did not build"; exit 1; }

failed=0
for name in "${runs[@]}"; do
  [ -f "$cases/$name/ctrl.hex" ] || { echo "FAIL $name: no case in $cases"; failed=1; continue; }
  "$bench" +test="$name" +period_ns="$period" +cases="$(realpath "$cases")" > "$work/$name.log" 2>&1 || true
  last=$(grep -v '^- ' "$work/$name.log" | grep 'BENCH' | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "PASS $name at $period ns"
  else
    echo "FAIL $name at $period ns: ${last:-no verdict}"
    grep '^ERROR' "$work/$name.log" | head -4 | sed 's/^/    /'
    failed=1
  fi
done
exit $failed
