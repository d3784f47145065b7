#!/usr/bin/env bash
# usage: tests/equivalence/release51.sh   (from make rtl-equivalence)
# Proves the RTL at 64 KB equal to release 5.1's with the later mends: the RTL of release commit 40b9066 with
# the sync rule patch of its metal-only ECO and release61_rtl.patch, which is the diff of rtl/ from release
# 6.0 to 6.1 (git diff 71ed4bc 46c72cd -- rtl; the SPI port's MISO timing and reset, and the transmit read side's
# clear). Both RTLs are proved against one netlist synthesized from the patched 5.1 RTL, and a copy of
# today's RTL with release 5.0's sync rule put back must fail that proof.
set -euo pipefail
cd "$(dirname "$0")/../.."

release=40b9066
work=${RELEASE51_WORK:-build/release51}
rm -rf "$work"
mkdir -p "$work/src" "$work/damaged_src"

git cat-file -e "$release^{commit}" 2>/dev/null || { echo "FAIL commit $release is not in this clone's history"; exit 1; }
git archive "$release" rtl | tar -x -C "$work/src"
patch -d "$work/src" -p1 --fuzz=0 --forward --no-backup-if-mismatch -s < tests/equivalence/release51_rtl.patch
patch -d "$work/src" -p1 --fuzz=0 --forward --no-backup-if-mismatch -s < tests/equivalence/release61_rtl.patch

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
old_files=$(for file in $files; do printf '%s ' "$work/src/$file"; done)

# the damaged copy restarts the count at every trigger, as release 5.0 did
cp -r rtl "$work/damaged_src/"
sed -i 's/if (sync_pulse \&\& sync_count == 16'"'"'d0) begin/if (sync_pulse) begin/' "$work/damaged_src/rtl/esc_regs.v"
if cmp -s rtl/esc_regs.v "$work/damaged_src/rtl/esc_regs.v"; then
  echo "FAIL the damaged copy could not be made: the sync rule line was not found"
  exit 1
fi
damaged_files=$(for file in $files; do printf '%s ' "$work/damaged_src/$file"; done)

flow=$(realpath -m "$work/flow")
make --no-print-directory synth RESULTS="$flow" RTL_FILES="$old_files"

prove() {
  local name=$1 sources=$2
  make --no-print-directory equivalence RESULTS="$flow" RTL_FILES="$sources" EQUIVALENCE_NETLIST="$flow/synth.v" \
    EQUIVALENCE_NEEDS= EQUIVALENCE_WORK="$work/$name" EQUIVALENCE_LOG="$name"
}

prove release51 "$old_files" || { echo "FAIL release 5.1's RTL against its own netlist"; exit 1; }
echo "PASS release 5.1's RTL with the later mends equals the netlist synthesized from it"
prove today "$files" || { echo "FAIL the RTL differs from release 5.1's"; exit 1; }
echo "PASS the RTL at 64 KB equals the netlist of release 5.1's RTL with the later mends"
if prove damaged "$damaged_files" > "$work/damaged.log" 2>&1; then
  echo "FAIL the copy with release 5.0's sync rule passed"
  exit 1
fi
verdict=$(cat "$work/damaged/verdict" 2>/dev/null || echo missing)
case $verdict in
  different|undecided) ;;
  *) echo "FAIL the copy with release 5.0's sync rule failed without a verdict ($verdict):"; tail -n 5 "$work/damaged.log"; exit 1 ;;
esac
echo "PASS the copy with release 5.0's sync rule fails, as it should (proof $verdict)"
echo "RELEASE 5.1 EQUIVALENCE PASS"
