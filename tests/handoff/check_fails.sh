#!/bin/sh
# usage: tests/handoff/check_fails.sh VIEWS HANDOFF DESIGN NAME
# PYTHON_EXE names a Python with the klayout module
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 VIEWS HANDOFF DESIGN NAME"
  exit 1
fi
views=$1
design=$3
name=$4
if [ "$name" = "$design" ]; then
  echo "FAIL the copies keep the name $design, so there is no renamed copy to damage"
  exit 1
fi
if ! handoff=$(cd "$2" 2>/dev/null && pwd); then
  echo "FAIL no hand-off folder $2"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_check() {
  "$python" "$here/check_rename.py" --views "$views" --design "$design" --handoff "$1" --name "$name" --only "$2" >"$3" 2>&1
}

# a folder of links to the good copies, in which a case replaces one
folder() {
  mkdir "$work/$1"
  for file in "$handoff"/*; do
    ln -s "$file" "$work/$1/"
  done
}

expect() {
  case_name=$1
  kinds=$2
  message=$3
  log=$work/$case_name.log
  if run_check "$work/$case_name" "$kinds" "$log"; then
    echo "FAIL $case_name: the check passed"
    failed=$((failed + 1))
  elif grep -q -- "$message" "$log"; then
    echo "PASS $case_name: $(grep -m 1 -- "$message" "$log" | cut -c 1-200)"
    passed=$((passed + 1))
  else
    echo "FAIL $case_name: rejected for another reason: $(grep -m 1 '^FAIL' "$log" || tail -n 1 "$log" | cut -c 1-200)"
    failed=$((failed + 1))
  fi
  rm -rf "$work/$case_name"
}

# the last digit on the first line that matches a pattern, raised by one
bump() {
  rm "$work/$1/$2"
  awk -v pattern="$3" '
    !done && $0 ~ pattern && match($0, /[0-9][^0-9]*$/) {
      digit = substr($0, RSTART, 1)
      $0 = substr($0, 1, RSTART - 1) ((digit + 1) % 10) substr($0, RSTART + 1)
      done = 1
    }
    { print }
    END { if (!done) exit 1 }' "$handoff/$2" >"$work/$1/$2" || echo "no line matching $3 in $2" >"$work/$1/$2"
}

folder good
log=$work/good.log
if run_check "$work/good" "gds lef lib spef v sdc" "$log"; then
  echo "PASS good copies: $(tail -n 1 "$log")"
  passed=$((passed + 1))
else
  echo "FAIL good copies: $(grep -m 1 '^FAIL' "$log" || tail -n 1 "$log")"
  failed=$((failed + 1))
fi
rm -rf "$work/good"

# one shape of the top cell moved by one database unit
folder gds_moved_shape
rm "$work/gds_moved_shape/$name.gds"
"$python" - "$handoff/$name.gds" "$work/gds_moved_shape/$name.gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    if not shapes.is_empty():
        next(iter(shapes.each())).transform(db.Trans(1, 0))
        break
else:
    sys.exit("no shape in the top cell of " + sys.argv[1])
layout.write(sys.argv[2])
PYTHON
expect gds_moved_shape gds "layout differs, cell $name layer"

# a time stamp of the first cell, which the layout reader does not keep
folder gds_stamp
rm "$work/gds_stamp/$name.gds"
"$python" - "$handoff/$name.gds" "$work/gds_stamp/$name.gds" <<'PYTHON'
import sys

data = bytearray(open(sys.argv[1], "rb").read())
position = 0
while data[position + 2] != 0x05:
    position += int.from_bytes(data[position:position + 2], "big")
data[position + 5] ^= 1
open(sys.argv[2], "wb").write(data)
PYTHON
expect gds_stamp gds "bytes differ from byte"

folder gds_name_left
rm "$work/gds_name_left/$name.gds"
ln -s "$(cd "$views" && pwd)/$design.gds" "$work/gds_name_left/$name.gds"
expect gds_name_left gds "top cells are \['$design'\], expected $name"

folder gds_cut
rm "$work/gds_cut/$name.gds"
head -c 100000 "$handoff/$name.gds" >"$work/gds_cut/$name.gds"
expect gds_cut gds "cannot read"

folder lef_pin
bump lef_pin "$name.lef" "^ *RECT "
expect lef_pin lef "1 of [0-9]* lines differ, line [0-9]*: ' *RECT "

folder lef_end_left
rm "$work/lef_end_left/$name.lef"
sed "s/^END $name\$/END $design/" "$handoff/$name.lef" >"$work/lef_end_left/$name.lef"
expect lef_end_left lef "lines differ, line [0-9]*: 'END $design', expected 'END $name'"

folder lib_number
bump lib_number "${name}_slow.lib" "capacitance : "
expect lib_number lib "1 of [0-9]* lines differ, line [0-9]*: ' *capacitance"

folder spef_cap
bump spef_cap "${name}_fast.spef" "^[0-9]+ [^ ]+ [0-9.e+-]+\$"
expect spef_cap spef "${name}_fast.spef: 1 of [0-9]* lines differ"

folder netlist_net
bump netlist_net "$name.v" "^ *\\.[A-Z0-9_]+\\(_[0-9]+_\\)"
expect netlist_net v "1 of [0-9]* lines differ, line [0-9]*: ' *\\."

folder sdc_period
bump sdc_period "$name.sdc" "^create_clock "
expect sdc_period sdc "1 of [0-9]* lines differ, line [0-9]*: 'create_clock"

folder missing
rm "$work/missing/${name}_typ.spef"
expect missing spef "${name}_typ.spef: .* is missing"

folder unreadable
rm "$work/unreadable/$name.lef"
mkdir "$work/unreadable/$name.lef"
expect unreadable lef "$name.lef: cannot read"

folder stale_view
ln -s "$(cd "$views" && pwd)/$design.lef" "$work/stale_view/$design.lef"
expect stale_view lef "files that are no view of $name: $design.lef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
