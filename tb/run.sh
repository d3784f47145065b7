#!/usr/bin/env bash
# builds the bench and runs the runs listed in design.json
# usage: tb/run.sh [RUN...]   (names as in +test=NAME; default all; DESIGN_JSON names another design file)
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
out=${BENCH_OUT:-build/verif/bench}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

mapfile -t sources < <(python3 -c 'import json; d = json.load(open("'"$design"'")); print("\n".join(d["files"] + d["bench"]["files"]))')
mapfile -t plusargs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))')
mapfile -t chip < <(python3 -c 'import json, sys; d = json.load(open("'"$design"'")); sys.stdout.write("".join(["+define+%s\n" % n for n in d.get("defines") or []] + ["'"$sram"'/%s.v\n" % m for m in d["macros"]]))')
period=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["clocks"][0]["period_ns"])')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps \
  -j 4 --top-module esc_tb +define+FUNCTIONAL \
  -Mdir "$out/obj" -o esc_tb \
  tb/cells/*.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${chip[@]}" "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# runs that fail as listed in tb/pending are reported as listed misses; a listed run that passes fails
mapfile -t listed < <(sed -n 's/^[^:]*:bench:run\/test=\([^ ]*\) .*/\1/p' tb/pending 2>/dev/null)

failed=0
ran=0
for entry in "${plusargs[@]}"; do
  name=${entry#+test=}
  name=${name%% *}
  if [ $# -gt 0 ] && [[ ! " $* " == *" $name "* ]]; then
    continue
  fi
  ran=$((ran + 1))
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$out/obj/esc_tb" $entry +period_ns="$period" > "$out/$name.log" 2>&1 || true
  wall=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$out/$name.log" | tail -1)
  ended=$(grep -o 'ended at [0-9.]* us' "$out/$name.log" || true)
  printf '%-12s %-12s %6d ms  %s\n' "$name" "$last" "$wall" "$ended"
  miss=0
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/$name.log"; then
    miss=1
    grep -m 5 '^ERROR\|BENCH FAIL' "$out/$name.log" | sed 's/^/    /'
  fi
  if [[ " ${listed[*]} " == *" $name "* ]]; then
    if [ "$miss" -eq 1 ]; then
      echo "    listed miss in tb/pending"
    else
      echo "    passes, but tb/pending lists it as a miss"
      failed=1
    fi
  elif [ "$miss" -eq 1 ]; then
    failed=1
  fi
done
if [ "$ran" -eq 0 ] || { [ $# -gt 0 ] && [ "$ran" -ne $# ]; }; then
  echo "no run or an unknown run among: $*"
  exit 1
fi
exit $failed
