#!/usr/bin/env bash
# usage: tests/case_period/run_eco.sh [SRC]   (default build/eco/src, as eco/apply.sh writes it)
# The case-period check of the ECO copies: tests/case_period/check.py with the model of SRC on the
# cases of SRC at the core period of SRC/design.json, then the same check on a copy whose commit case
# is written with the 5.0 pulse rule, which must fail, since the ECO changes sync_out checks of that run.
set -euo pipefail
cd "$(dirname "$0")/../.."

src=${1:-build/eco/src}
work=${CASE_PERIOD_OUT:-build/verif/case_period_eco}
changed=(commit)
rm -rf "$work"
mkdir -p "$work"
for path in "$src/model/gen_cases.py" "$src/design.json" "$src/tests/cases"; do
  [ -e "$path" ] || { echo "FAIL $path missing: run eco/apply.sh first"; exit 1; }
done

# the ECO model is imported first, so the check's own import of the 5.0 model finds it loaded
check() {
  python3 - "$src/model" tests/case_period/check.py --design "$src/design.json" "$@" <<'PY'
import runpy
import sys

model, script = sys.argv[1:3]
sys.path.insert(0, model)
import stimulus  # noqa: E402,F401
import gen_cases  # noqa: E402

import os  # noqa: E402

if not os.path.realpath(gen_cases.__file__).startswith(os.path.realpath(model) + os.sep):
    sys.exit(f"the case generator came from {gen_cases.__file__}, not {model}")
sys.argv = [script] + sys.argv[3:]
runpy.run_path(script, run_name="__main__")
PY
}

status=0
check --cases "$src/tests/cases" | tee "$work/eco.log" || status=1
if [ "$status" -ne 0 ] || [ "$(tail -1 "$work/eco.log")" != "CASE PERIOD PASS" ]; then
  echo "FAIL the ECO cases do not match the ECO model"
  exit 1
fi

# damaged copy: the changed runs written by the ECO generator with the 5.0 pulse rule at their checks
cp -r "$src/tests/cases" "$work/damaged"
period_ps=$(python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 1000))' "$src/design.json")
python3 - "$src/model" "$work/damaged" "$period_ps" "${changed[@]}" <<'PY'
import importlib.util
import io
import sys
from contextlib import redirect_stdout

model, out, period_ps, runs = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
sys.path.insert(0, model)
import gen_cases  # noqa: E402
import stimulus  # noqa: E402

spec = importlib.util.spec_from_file_location("stimulus_50", "model/stimulus.py")
frozen = importlib.util.module_from_spec(spec)
spec.loader.exec_module(frozen)
eco_check = stimulus.Scenario.check_sync
restarts = []


# the sweep over the pulse end and the chip reset keep their ECO checks, and so does a check that
# the 5.0 rule refuses (a trigger at the end of a merged pulse)
def restart_check(self, reset_at=None, edges=False, low=None):
    if edges or low or reset_at is not None:
        return eco_check(self, reset_at=reset_at, edges=edges, low=low)
    sync_seen = self.sync_seen
    length = len(self.ctrl)
    try:
        frozen.Scenario.check_sync(self)
    except frozen.ModelError:
        del self.ctrl[length:]
        self.sync_seen = sync_seen
        return eco_check(self)
    restarts.append(1)


stimulus.Scenario.check_sync = restart_check
stimulus.Scenario.default_core_ps = period_ps
for run in runs:
    with redirect_stdout(io.StringIO()):
        sc = gen_cases.RUNS[run]()
    for stream, words in (("rx0", sc.ports[0]), ("rx1", sc.ports[1]), ("tx0", sc.expect[0]),
                          ("tx1", sc.expect[1]), ("ctrl", sc.ctrl)):
        gen_cases.write_stream(f"{out}/{run}/{stream}.hex", words)
print(f"damaged copy: {len(restarts)} sync_out checks of {' '.join(runs)} written by the 5.0 rule")
PY
if check --cases "$work/damaged" > "$work/damaged.log"; then
  echo "FAIL the check passed ${changed[*]} written with the 5.0 pulse rule"
  cat "$work/damaged.log"
  exit 1
fi
for run in "${changed[@]}"; do
  grep -q "^FAIL $run " "$work/damaged.log" || { echo "FAIL the check did not fail $run with the 5.0 pulse rule"; exit 1; }
done
echo "damaged copy: ${changed[*]} with the 5.0 pulse rule fails as it should:"
grep -A6 '^FAIL' "$work/damaged.log" | sed 's/^/    /'
echo "CASE PERIOD ECO CHECK PASS"
