#!/usr/bin/env bash
# usage: eco/apply.sh [OUT]   (default build/eco/src)
# Copies the frozen RTL, testbench, model and cases of release 5.0 to OUT and applies the ECO's RTL
# patch and test patch to the copies; writes OUT/design.json, the design file of the copies. Fails if a
# patch no longer applies exactly (no fuzz, no offset reported as a pass).
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/eco/src}
rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl tb model "$out/"
cp -r tests/cases "$out/tests/"
for patch in eco/sync_trigger_rtl.patch eco/sync_trigger_tests.patch; do
  [ -f "$patch" ] || { echo "apply: missing $patch"; exit 1; }
  if ! patch -d "$out" -p1 --fuzz=0 --forward --no-backup-if-mismatch -s < "$patch"; then
    echo "apply: $patch does not apply to the frozen sources"
    exit 1
  fi
done
find "$out" -name '*.orig' -o -name '*.rej' | grep -q . && { echo "apply: leftover .orig or .rej files"; exit 1; }
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
prefix = lambda path: out + "/" + path
design["files"] = [prefix(path) for path in design["files"]]
design["bench"]["files"] = [prefix(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [prefix(path) for path in design["bench"]["data"]]
design["model"] = prefix(design["model"])
# the bench reads tests/cases from the root unless told otherwise
design["bench"]["plusargs"] = [entry + " +cases=" + prefix("tests/cases") for entry in design["bench"]["plusargs"]]
json.dump(design, open(out + "/design.json", "w"), indent=2)
print("apply: %s/design.json written" % out)
PY
