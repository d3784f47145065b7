#!/usr/bin/env bash
set -euo pipefail

netlist=$1
chains=$2
work=${SYNC_WORK:-build/scan_sync}
simulate=${SIMULATE:?the simulator command}
length=${SYNC_LENGTH:-293}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$(dirname "$0")

rm -rf "$work"
mkdir -p "$work"

# chain table and the flops of the sync rule, from the chain list
if ! python3 "$here/sync_after_shift.py" positions "$chains" "$netlist" "$work" > "$work/roles.txt"; then
  cat "$work/roles.txt"
  exit 1
fi
cat "$work/roles.txt"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/${BANK_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

run() {
  local name=$1 file=$2
  {
    echo -nospecify
    for model in "${models[@]}"; do
      echo "-v $model"
    done
    echo "$here/sync_after_shift.v"
    echo "$file"
  } > "$work/$name.f"
  $simulate "$work/$name.f" sync_after_shift_tb "+chains=$work/chains.hex" "+roles=$work/roles.hex" \
    "+length=$length" > "$work/$name.log" 2>&1
}

# the stitched netlist must pass every case
start=$(date +%s)
status=0
run good "$netlist" || status=$?
grep "^sync:" "$work/good.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^sync: SYNC_LENGTH $length, 6 passed, 0 failed$" "$work/good.log"; then
  tail -n 20 "$work/good.log"
  echo "sync: the netlist fails the first edge after a shift"
  exit 1
fi
echo "sync: netlist passed in $(( $(date +%s) - start )) s"

# a copy that takes a trigger on sync_out low must fail the trigger cases and pass the others
if ! python3 "$here/sync_after_shift.py" patch "$chains" "$netlist" "$work/broken.v"; then
  exit 1
fi
start=$(date +%s)
status=0
run broken "$work/broken.v" || status=$?
grep "^sync:" "$work/broken.log" || true
if [ "$status" -eq 0 ]; then
  echo "sync: a netlist with the rule on sync_out passed"
  exit 1
fi
if ! grep -q "^sync: SYNC_LENGTH $length, 2 passed, 4 failed$" "$work/broken.log" \
  || grep -q "^sync: case .*, trigger, .*, pass$\|^sync: case .*, no trigger, .*, fail$" "$work/broken.log"; then
  tail -n 20 "$work/broken.log"
  echo "sync: the copy with the rule on sync_out failed for another reason"
  exit 1
fi
echo "sync: the rule on sync_out is found in $(( $(date +%s) - start )) s"
