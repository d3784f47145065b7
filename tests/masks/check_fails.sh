#!/bin/sh
# usage: tests/masks/check_fails.sh [FINAL.gds]
set -uf

good_gds=${1:-build/flow/gaspeite_esc.gds}
allow="Metal1 Metal2 Metal3 Via1 Via2"
here=$(cd "$(dirname "$0")" && pwd)
table="$here/../../flow/lib/mask_table.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_table() {
  python3 "$table" "$1" "$2" --old-run good --new-run damaged --allow "$allow" --rst "$work/masks.rst" >"$3" 2>&1
}

first_fail() {
  grep -m 1 "FAIL" "$1" | cut -c 1-160
}

expect() {
  name=$1
  new=$2
  message=$3
  log=$work/$name.log
  if run_table "$good_gds" "$new" "$log"; then
    echo "FAIL $name: the comparison passed"
    failed=$((failed + 1))
  elif grep -q "FAIL.*$message" "$log"; then
    echo "PASS $name: $(grep -m 1 "FAIL.*$message" "$log" | cut -c 1-160)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: rejected for another reason: $(first_fail "$log")"
    failed=$((failed + 1))
  fi
}

# the good stream against itself
if run_table "$good_gds" "$good_gds" "$work/self.log"; then
  if grep -q "^masks: 0 of [0-9]* layers changed" "$work/self.log" && [ -s "$work/masks.rst" ] &&
    [ -z "$(awk '$3 != "unchanged" && $2 ~ /^[0-9]+\/[0-9]+$/' "$work/masks.rst")" ]; then
    echo "PASS self compare: $(grep -m 1 "layers changed" "$work/self.log")"
    passed=$((passed + 1))
  else
    echo "FAIL self compare: a layer changed: $(awk '$3 == "changed"' "$work/masks.rst" | head -n 1)"
    failed=$((failed + 1))
  fi
else
  echo "FAIL self compare: $(first_fail "$work/self.log")"
  failed=$((failed + 1))
fi

# one Activ fill square of the top cell moved by 2 um
python3 - "$good_gds" "$work/moved.gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
index = layout.find_layer(1, 22)
shape = next(iter(top.shapes(index).each())) if index is not None else None
if shape is None:
    sys.exit("no Activ fill in the top cell of " + sys.argv[1])
shape.transform(db.Trans(round(2.0 / layout.dbu), 0))
layout.write(sys.argv[2])
PYTHON
if [ -s "$work/moved.gds" ]; then
  expect moved_activ "$work/moved.gds" "Activ.filler (1/22) changed"
else
  echo "FAIL moved_activ: no damaged copy made"
  failed=$((failed + 1))
fi
rm -f "$work/moved.gds"

head -c 100000 "$good_gds" >"$work/cut.gds"
expect cut_stream "$work/cut.gds" "cannot read"

expect missing_stream "$work/missing.gds" "is missing"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
