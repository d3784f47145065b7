#!/usr/bin/env bash
# usage: tests/cases_check/run.sh
# Writes both case sets again from the reference model and compares them byte for byte with
# tests/cases (64 KB chip) and tests/cases_32k (32 KB chip). The same comparison must then fail on
# a copy of tests/cases_32k with one word of windows/tx1.hex changed.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${CASES_CHECK_OUT:-build/verif/cases_check}
rm -rf "$work"
mkdir -p "$work"

# every file of both folders, byte for byte
compare() {
  local committed=$1 written=$2 log=$3
  if [ ! -d "$committed" ] || [ -z "$(ls -A "$committed")" ]; then
    echo "no cases in $committed" > "$log"
    return 1
  fi
  [ "$(find "$written" -name '*.hex' | wc -l)" -eq 60 ] || { echo "the generator wrote no 60 case files" > "$log"; return 1; }
  diff -r "$committed" "$written" > "$log" 2>&1
}

status=0
for chip in 64k 32k; do
  committed=tests/cases
  [ "$chip" = 32k ] && committed=tests/cases_32k
  python3 model/gen_cases.py --chip "$chip" --out "$work/$chip" > "$work/$chip.log"
  if compare "$committed" "$work/$chip" "$work/$chip.diff"; then
    echo "PASS $committed equals the cases written for the $chip chip"
  else
    echo "FAIL $committed differs from the cases written for the $chip chip:"
    head -n 8 "$work/$chip.diff" | cut -c 1-120 | sed 's/^/    /'
    status=1
  fi
done
[ "$status" -eq 0 ] || { echo "CASES CHECK FAIL"; exit 1; }

# damaged copy
cp -r tests/cases_32k "$work/damaged"
python3 - "$work/damaged/windows/tx1.hex" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
at = len(lines) // 2
lines[at] = f"{int(lines[at], 16) ^ 0x00010000:08x}"
open(path, "w").write("\n".join(lines))
PY
if compare "$work/damaged" "$work/32k" "$work/damaged.diff"; then
  echo "FAIL the comparison passed a copy of tests/cases_32k with windows/tx1.hex changed"
  exit 1
fi
grep -q "windows/tx1.hex" "$work/damaged.diff" || { echo "FAIL the comparison did not name windows/tx1.hex"; exit 1; }
echo "damaged copy: windows/tx1.hex with one word changed fails as it should:"
cut -c 1-120 "$work/damaged.diff" | sed 's/^/    /'
echo "CASES CHECK PASS"
