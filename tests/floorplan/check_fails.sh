#!/bin/sh
# usage: tests/floorplan/check_fails.sh PLACED.def
set -u

good=${1:?placed DEF}
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_check() {
  FLOORPLAN_DEF=$1 openroad -no_init -no_splash -exit "$here/check_floorplan.tcl" >"$2" 2>&1
}

expect() {
  name=$1
  def=$2
  fault=$3
  if run_check "$def" "$work/$name.log"; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "^FAIL $fault" "$work/$name.log"; then
    echo "PASS $name: $(grep "^FAIL $fault" "$work/$name.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: rejected for another reason"
    grep "^FAIL\|rror" "$work/$name.log" | head -5
    failed=$((failed + 1))
  fi
}

if run_check "$good" "$work/good.log"; then
  echo "PASS good layout"
  passed=$((passed + 1))
else
  echo "FAIL good layout"
  grep "^FAIL" "$work/good.log"
  failed=$((failed + 1))
fi

# bank 3 turned to face the pads
sed -E '/^ *- u_core\.u_bank3\.u_sram\.u_macro /s/\) (N|S|E|W|FN|FS|FE|FW) /) W /' "$good" >"$work/turned.def"
expect turned_bank "$work/turned.def" "banks placed"

# bank 1 moved 50 um east, away from its straps
awk '/^ *- u_core\.u_bank1\.u_sram\.u_macro / { match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 50000 " ") } { print }' \
  "$good" >"$work/moved.def"
expect moved_bank "$work/moved.def" "every bank supply stripe"

# two data pads swapped
awk '
  /^ *- u_pad_p0_tx_data_0 / { a = NR }
  /^ *- u_pad_p0_tx_data_1 / { b = NR }
  { line[NR] = $0 }
  END {
    match(line[a], /\( [0-9]+ [0-9]+ \)/); pa = substr(line[a], RSTART, RLENGTH)
    match(line[b], /\( [0-9]+ [0-9]+ \)/); pb = substr(line[b], RSTART, RLENGTH)
    sub(/\( [0-9]+ [0-9]+ \)/, pb, line[a]); sub(/\( [0-9]+ [0-9]+ \)/, pa, line[b])
    for (i = 1; i <= NR; i++) print line[i]
  }' "$good" >"$work/swapped.def"
expect swapped_pads "$work/swapped.def" "pads in order"

# the middle of the die, in database units
middle=$(awk '/^DIEAREA / { print int($7 / 2), int($8 / 2); exit }' "$good")
[ -n "$middle" ] || { echo "FAIL setup: $good has no DIEAREA"; exit 1; }

# a capture flop taken from its pad to the middle of the die
awk -v middle="$middle" 'NR == FNR { if ($0 ~ /^ *- pads_west [^(]/) { split($0, word, " "); flop = word[3] } next }
  index($0, "- " flop " ") && flop != "" { sub(/\( [0-9]+ [0-9]+ \)/, "( " middle " )") } { print }' \
  "$good" "$good" >"$work/flop.def"
expect flop_away "$work/flop.def" "pad flops"

# a filler of the west pad row shifted by 1 um, which opens the ring
awk '!done && /^ *- IO_FILL_IO_WEST_/ { match($0, /\( [0-9]+ [0-9]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ");
  sub(/\( [0-9]+ [0-9]+ \)/, "( " xy[1] " " xy[2] + 1000 " )"); done = 1 } { print }' "$good" >"$work/gap.def"
expect ring_gap "$work/gap.def" "pad ring closed"

# the halo of bank 0 dropped
sed -E '/^ *- u_core\.u_bank0\.u_sram\.u_macro /s/ \+ HALO [0-9]+ [0-9]+ [0-9]+ [0-9]+//' "$good" >"$work/halo.def"
expect no_halo "$work/halo.def" "banks placed"

# a chain head moved to the middle of the die
head=$(awk '/^head / { print $3; exit }' "$work/good.log")
awk -v head="$head" -v middle="$middle" 'index($0, "- " head " ") && head != "" { sub(/\( [0-9]+ [0-9]+ \)/, "( " middle " )") } { print }' \
  "$good" >"$work/head.def"
expect far_head "$work/head.def" "chain heads"

# the first west pad moved onto its corner, with the filler between them moved above it
awk '/^ *- IO_CORNER_SOUTH_WEST_INST / { match($0, /\( [0-9]+ [0-9]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ");
  corner = xy[2] + 180000 } { line[NR] = $0 }
  /^ *- u_pad_rst_n / { pad = NR }
  END {
    match(line[pad], /\( [0-9]+ [0-9]+ \)/); split(substr(line[pad], RSTART + 2, RLENGTH - 4), xy, " ")
    gap = xy[2] - corner
    sub(/\( [0-9]+ [0-9]+ \)/, "( " xy[1] " " corner " )", line[pad])
    for (i = 1; i <= NR; i++) {
      if (line[i] ~ /^ *- IO_FILL_IO_WEST_/ && match(line[i], /\( [0-9]+ [0-9]+ \)/)) {
        split(substr(line[i], RSTART + 2, RLENGTH - 4), fill, " ")
        if (fill[2] == corner) sub(/\( [0-9]+ [0-9]+ \)/, "( " fill[1] " " corner + 80000 " )", line[i])
      }
      print line[i]
    }
  }' "$good" >"$work/abut.def"
expect corner_abutted "$work/abut.def" "a filler of"

# die one micron wider
awk '/^DIEAREA / { $7 += 1000 } { print }' "$good" >"$work/die.def"
expect wide_die "$work/die.def" "die square"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
