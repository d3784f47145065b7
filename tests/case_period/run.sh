#!/usr/bin/env bash
# usage: tests/case_period/run.sh
# Checks the committed bench cases of both chips against the core period each runs at
# (tests/case_period/check.py): tests/cases with design.json and tests/cases_32k with
# design_32k.json. The same check must then fail on commit and resets_rx of each chip as the case
# generator writes them without its period table, at the 10 ns default (the cases of release 4.0).
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${CASE_PERIOD_OUT:-build/verif/case_period}
rm -rf "$work"
mkdir -p "$work"

for chip in 64k 32k; do
  design=design.json
  cases=tests/cases
  if [ "$chip" = 32k ]; then
    design=design_32k.json
    cases=tests/cases_32k
  fi

  status=0
  python3 tests/case_period/check.py --design "$design" --cases "$cases" | tee "$work/committed_$chip.log" || status=1
  if [ "$status" -ne 0 ] || [ "$(tail -1 "$work/committed_$chip.log")" != "CASE PERIOD PASS" ]; then
    echo "FAIL the cases in $cases do not match their core periods"
    exit 1
  fi

  python3 model/gen_cases.py --chip "$chip" --no-periods --out "$work/at_10ns_$chip" commit resets_rx > "$work/at_10ns_$chip.log"
  if python3 tests/case_period/check.py --design "$design" --cases "$work/at_10ns_$chip" > "$work/damaged_$chip.log"; then
    echo "FAIL the check passed commit and resets_rx of the $chip chip written at 10 ns"
    cat "$work/damaged_$chip.log"
    exit 1
  fi
  for run in commit resets_rx; do
    grep -q "^FAIL $run " "$work/damaged_$chip.log" || { echo "FAIL the check did not fail $run of the $chip chip written at 10 ns"; exit 1; }
  done
  echo "damaged copy: commit and resets_rx of the $chip chip written at 10 ns fail as they should:"
  grep -A2 '^FAIL' "$work/damaged_$chip.log" | sed 's/^/    /'
done
echo "CASE PERIOD CHECK PASS"
