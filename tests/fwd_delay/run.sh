#!/usr/bin/env bash
# usage: tests/fwd_delay/run.sh [RUN...]   (default: cuts workload)
# Forwarding-delay survey: builds a copy of the bench that prints every judged frame's forwarding
# delay, runs the given runs at core periods of 9 and 10 ns (FWD_PERIODS overrides), and writes per
# frame tables and a summary by delay segment (tests/fwd_delay/summary.py) to build/verif/fwd_delay.
# The copy only adds display lines; the bench's own verdicts are printed beside the tables.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${FWD_DELAY_OUT:-build/verif/fwd_delay}
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(cuts workload)
periods=(${FWD_PERIODS:-9 10})
mkdir -p "$work"

# the bench with a line for each judged frame and for each core period and segment change
bench_copy=$work/esc_tb.sv
sed -e 's|^\( *\)delay = tx_start\[port\] - in_time\[id\];|&\n\1$display("FWD frame port=%0d id=%0d delay=%0.3f in_gap=%0d tx_gap=%0d in_time=%0.3f core_half=%0.4f", port, id, delay, in_gap[id], tx_gap_before[port], in_time[id], core_half);|' \
    -e 's|^\( *\)task automatic close_segment();|&\n\1  $display("FWD segment at=%0.3f", $realtime);|' \
    -e 's|^\( *\)OP_CORE_PERIOD: core_half = real.(w\[23:0\]) / 2000.0;|\1OP_CORE_PERIOD: begin core_half = real'"'"'(w[23:0]) / 2000.0; $display("FWD period at=%0.3f core_ns=%0.3f", $realtime, 2.0 * core_half); end|' \
    tb/esc_tb.sv > "$bench_copy"
for pattern in 'FWD frame' 'FWD segment' 'FWD period'; do
  grep -q "$pattern" "$bench_copy" || { echo "FAIL the bench copy lacks its '$pattern' line: tb/esc_tb.sv changed"; exit 1; }
done

python3 - "$bench_copy" > "$work/design.json" <<'PY'
import json, sys
d = json.load(open("design.json"))
d["bench"]["files"] = [sys.argv[1]]
print(json.dumps(d))
PY
DESIGN_JSON=$work/design.json BENCH_OUT=$work/bench bash tb/run.sh "${runs[0]}" > "$work/build.log" 2>&1 || true
bench=$work/bench/obj/esc_tb
[ -x "$bench" ] || { echo "FAIL the bench copy did not build"; tail "$work/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  for period in "${periods[@]}"; do
    log=$work/${run}_${period}ns.log
    "$bench" +test="$run" +period_ns="$period" +cases="$(realpath tests/cases)" > "$log" 2>&1 || true
    python3 tests/fwd_delay/summary.py "$log" "$run" "$period" || status=1
  done
done
exit $status
