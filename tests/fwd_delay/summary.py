"""Summarizes a forwarding-delay survey log (tests/fwd_delay/run.sh): for each path and delay
segment, the judged frames (at least five idle beats before them) with their delay, the core period
they were forwarded at, and the spread; then the spread of each segment split by core period.
usage: python3 tests/fwd_delay/summary.py LOG RUN PERIOD_NS
Exits 1 if the log holds no judged frame, no verdict, or a line it cannot read."""
import re
import sys

log, run, period = sys.argv[1], sys.argv[2], sys.argv[3]
frame_re = re.compile(r"FWD frame port=(\d) id=(\d+) delay=([-\d.]+) in_gap=(-?\d+) tx_gap=(-?\d+) "
                      r"in_time=([-\d.]+) core_half=([\d.]+)$")
segments = [[]]
verdict = None
bench_lines = []
for line in open(log, errors="replace"):
    line = line.rstrip("\n")
    if line.startswith("FWD frame"):
        m = frame_re.match(line)
        if not m:
            print(f"FAIL {log}: unread line: {line}")
            sys.exit(1)
        port, fid, delay, in_gap, tx_gap, in_time, half = m.groups()
        segments[-1].append({"port": int(port), "id": int(fid), "delay": float(delay), "in_gap": int(in_gap),
                             "tx_gap": int(tx_gap), "in_time": float(in_time), "core_ns": 2 * float(half)})
    elif line.startswith("FWD segment"):
        segments.append([])
    elif line.startswith("forwarding delay "):
        bench_lines.append(line)
    elif line.startswith("BENCH "):
        verdict = line

judged = [f for s in segments for f in s if f["in_gap"] >= 5]
if not judged or verdict is None:
    print(f"FAIL {log}: {len(judged)} judged frames, verdict {verdict!r}")
    sys.exit(1)

print(f"== {run} with clk_core at {period} ns: {verdict}")
for line in bench_lines:
    print(f"   bench: {line}")
for port, path in ((1, "p0 to p1"), (0, "p1 to p0")):
    for number, segment in enumerate(segments):
        frames = [f for f in segment if f["port"] == port and f["in_gap"] >= 5]
        if not frames:
            continue
        delays = [f["delay"] for f in frames]
        print(f"   {path}, segment {number}: {len(frames)} frames, {min(delays):.3f} to {max(delays):.3f} ns, "
              f"spread {max(delays) - min(delays):.3f}")
        by_period = {}
        for f in frames:
            by_period.setdefault(f["core_ns"], []).append(f["delay"])
        if len(by_period) > 1:
            for core_ns, values in sorted(by_period.items()):
                print(f"      forwarded at {core_ns:g} ns: {len(values)} frames, {min(values):.3f} to "
                      f"{max(values):.3f} ns, spread {max(values) - min(values):.3f}")
        if len(frames) <= 40:
            for f in frames:
                print(f"      frame {f['id']:5d} in at {f['in_time']:11.3f} ns  delay {f['delay']:8.3f}  "
                      f"core {f['core_ns']:g} ns  idle before {f['in_gap']} beats in, {f['tx_gap']} out")
