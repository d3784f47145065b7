#!/usr/bin/env bash
# usage: tests/case_period/run.sh
# Checks the committed bench cases against the core period each runs at (tests/case_period/check.py),
# then checks that the same check fails on commit and resets_rx as the case generator writes them at
# its own default of 10 ns, the cases of release 4.0; the run fails if either outcome is otherwise.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${CASE_PERIOD_OUT:-build/verif/case_period}
rm -rf "$work"
mkdir -p "$work"

status=0
python3 tests/case_period/check.py | tee "$work/committed.log" || status=1
if [ "$status" -ne 0 ] || [ "$(tail -1 "$work/committed.log")" != "CASE PERIOD PASS" ]; then
  echo "FAIL the committed cases do not match their core periods"
  exit 1
fi

python3 model/gen_cases.py --out "$work/at_10ns" commit resets_rx > "$work/at_10ns.log"
if python3 tests/case_period/check.py --cases "$work/at_10ns" > "$work/damaged.log"; then
  echo "FAIL the check passed commit and resets_rx written at 10 ns"
  cat "$work/damaged.log"
  exit 1
fi
for run in commit resets_rx; do
  grep -q "^FAIL $run " "$work/damaged.log" || { echo "FAIL the check did not fail $run written at 10 ns"; exit 1; }
done
echo "damaged copy: commit and resets_rx written at 10 ns fail as they should:"
grep -A2 '^FAIL' "$work/damaged.log" | sed 's/^/    /'
echo "CASE PERIOD CHECK PASS"
