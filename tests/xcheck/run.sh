#!/usr/bin/env bash
# four-state run from reset; fails when a control output is unknown after it
# usage: tests/xcheck/run.sh [+no_reset]   (+no_reset leaves rst_n high and must fail)
set -euo pipefail
cd "$(dirname "$0")/../.."

simulate=${SIMULATE:?the simulator command, from tools/tools.mk}
out=${XCHECK_OUT:-build/xcheck}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
{
  ls tb/cells/*.v
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/${BANK_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}"
  echo tests/xcheck/xcheck_tb.sv
} > "$out/files.f"

status=0
$simulate "$out/files.f" xcheck_tb "$@" > "$out/xcheck.log" 2>&1 || status=$?
tail -4 "$out/xcheck.log"
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
