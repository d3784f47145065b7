#!/usr/bin/env bash
# rst_n against SPI transactions, on one chip
# usage: tests/spi_reset/run.sh   (DESIGN_JSON, SPI_RESET_OUT and RTL_DIR as paths from the repository root)
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${DESIGN_JSON:-design.json}
chip=$(basename "$design" .json)
chip=${chip#design}
out=${SPI_RESET_OUT:-build/spi_reset$chip}
rtl=${RTL_DIR:-rtl}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "$1"
  echo "SPI RESET FAIL"
  exit 1
}

[ -f "$design" ] || fail "no design file $design"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
mkdir -p "$out"

# file list, with the design's RTL taken from the chosen folder
python3 - "$design" "$rtl" "$sram" > "$out/files.f" <<'PY' || fail "cannot build the file list from $design"
import glob, json, os, sys
design, rtl, sram = sys.argv[1:]
data = json.load(open(design))
if len(data["macros"]) != 1:
    sys.exit("expected one memory macro, found %d" % len(data["macros"]))
files = sorted(glob.glob("tb/cells/*.v"))
files += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
          os.path.join(sram, data["macros"][0] + ".v")]
for name in data["files"]:
    files.append(os.path.join(rtl, name[len("rtl/"):]) if name.startswith("rtl/") else name)
files.append("tests/spi_reset/spi_reset_tb.sv")
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
print("\n".join(files))
PY

defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

status=0
start=$(date +%s%N)
RTL_DEFINES=$defines bash tools/simulate.sh "$out/files.f" spi_reset_tb "+core_period_ns=$period" \
  > "$out/spi_reset.log" 2>&1 || status=$?
wall=$(( ($(date +%s%N) - start) / 1000000 ))

grep '^ERROR' "$out/spi_reset.log" | head -20 || true
grep '^scenario \|^ended at' "$out/spi_reset.log" || tail -20 "$out/spi_reset.log"
echo "chip $design, RTL $rtl, $wall ms, log $out/spi_reset.log"
if [ "$status" -ne 0 ] || [ "$(grep -c '^SPI RESET PASS$' "$out/spi_reset.log")" -ne 1 ] \
  || grep -q '^SPI RESET FAIL' "$out/spi_reset.log"; then
  echo "simulation exit status $status"
  echo "SPI RESET FAIL"
  exit 1
fi
echo "SPI RESET PASS"
