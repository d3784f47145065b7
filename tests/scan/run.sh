#!/usr/bin/env bash
# shifts a pattern through every chain of a stitched netlist, then checks that a netlist
# with one chain cut fails the same test
set -euo pipefail

netlist=$1
chains=$2
work=${SCAN_WORK:-build/scan}
simulate=${SIMULATE:?the simulator command}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$(dirname "$0")

rm -rf "$work"
mkdir -p "$work"

# chain table for the testbench: input index, output index and length, one line each
awk '$1 == "chain" {
  split($4, a, /[][]/); split($5, b, /[][]/)
  in_index = a[2] + (a[1] == "p1_rx_data" ? 8 : 0)
  out_index = b[2] + (b[1] == "p1_tx_data" ? 8 : 0)
  printf "%x\n%x\n%x\n", in_index, out_index, $6
}' "$chains" > "$work/chains.hex"
if [ "$(wc -l < "$work/chains.hex")" -ne 48 ]; then
  echo "scan: $chains does not list 16 chains"
  exit 1
fi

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
    echo "$here/scan_tb.v"
    echo "$file"
  } > "$work/$name.f"
  $simulate "$work/$name.f" scan_tb "+chains=$work/chains.hex" > "$work/$name.log" 2>&1
}

# the stitched netlist must shift on every chain
if ! run good "$netlist"; then
  grep "^scan:\|passed" "$work/good.log" | tail -n 20
  echo "scan: the netlist does not shift"
  exit 1
fi
grep "^scan:\|passed" "$work/good.log"

# a copy with the second flop of the first chain cut from the first must fail
victim=$(awk '$1 == "chain" {n++} n == 1 && $1 != "chain" {k++; if (k == 2) {print $1; exit}}' "$chains")
python3 - "$netlist" "$victim" "$work/broken.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
name = sys.argv[2].replace("[", r"\[").replace("]", r"\]")
start = text.find("\\" + sys.argv[2] + " ")
if start < 0:
    start = text.find("\\" + name + " ")
if start < 0:
    sys.exit("scan: flop %s is not in the netlist" % sys.argv[2])
end = text.index(");", start)
body = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end], count=1)
open(sys.argv[3], "w").write(text[:start] + body + text[end:])
PY
if run broken "$work/broken.v"; then
  echo "scan: a netlist with a cut chain passed"
  exit 1
fi
grep "passed" "$work/broken.log"
echo "scan: a cut chain is found"
