#!/bin/sh
# usage: tests/latency/run.sh   (OBJ_DIR sets the build folder)
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${OBJ_DIR:-$root/build/latency}

defines=
for name in ${RTL_DEFINES:-}; do
    defines="$defines -D$name"
done

mkdir -p "$out"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH \
    -DFUNCTIONAL $defines --top-module latency_tb --Mdir "$out" -o latency_tb \
    "$here/latency_tb.v" \
    "$root/rtl/esc_window_bank.v" "$root/rtl/esc_xbar.v" "$root/rtl/esc_bank.v" \
    "$root/rtl/esc_sram.v" "$root/rtl/esc_clock_gate.v" \
    "$root/tb/cells/sg13g2_slgcp_1.v" \
    "$sram/${BANK_MACRO:-RM_IHPSG13_1P_1024x64_c2_bm_bist}.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }

"$out/latency_tb"

# the check must catch a schedule one stage longer, and for that reason
if "$out/latency_tb" +extra_stage=1 > "$out/extra_stage.log" 2>&1; then
    echo "FAIL: an extra stage in the schedule was not caught"
    exit 1
fi
if ! grep -q "(over 7)" "$out/extra_stage.log"; then
    cat "$out/extra_stage.log"
    echo "FAIL: the run with an extra stage failed for another reason"
    exit 1
fi
echo "extra stage caught:"
grep -E "over|FAIL" "$out/extra_stage.log"
