#!/usr/bin/env bash
# run falls at many phases of tx_ref_clk, on the transmit port's RTL
# usage: tests/tx_reset/run.sh   (TX_RESET_OUT and RTL_DIR as paths from the repository root)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${TX_RESET_OUT:-build/tx_reset}
rtl=${RTL_DIR:-rtl}

fail() {
  echo "$1"
  echo "TX RESET FAIL"
  exit 1
}

[ -d "$rtl" ] || fail "no RTL folder $rtl"
mkdir -p "$out" || fail "cannot make $out"

{
  ls tb/cells/*.v
  for name in esc_tx_port esc_async_fifo esc_sync esc_reset_sync esc_test_mux esc_clock_gate; do
    echo "$rtl/$name.v"
  done
  echo tests/tx_reset/tx_reset_tb.sv
} > "$out/files.f"
while read -r name; do
  [ -f "$name" ] || fail "missing $name"
done < "$out/files.f"

status=0
start=$(date +%s)
bash tools/simulate.sh "$out/files.f" tx_reset_tb > "$out/tx_reset.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep '^ERROR' "$out/tx_reset.log" | head -20 || true
grep -E '^[a-z-]+( [a-z-]+)*: (PASS|FAIL),|^ended at' "$out/tx_reset.log" || true
echo "RTL $rtl, $seconds s, log $out/tx_reset.log"
if [ "$status" -ne 0 ] || [ "$(grep -c '^TX RESET PASS$' "$out/tx_reset.log")" -ne 1 ] \
  || grep -q '^TX RESET FAIL' "$out/tx_reset.log"; then
  [ "$status" -ne 0 ] && echo "simulation exit status $status"
  grep -q '^TX RESET ' "$out/tx_reset.log" || tail -5 "$out/tx_reset.log"
  echo "TX RESET FAIL"
  exit 1
fi
echo "TX RESET PASS"
