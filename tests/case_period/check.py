"""Checks that every committed bench case expects what the reference model expects at the core period
the case runs at: the period the case generator's table gives the run on the design file's chip
(written into the case as a core-period word), else the design file's clk_core period, which the
bench applies with +period_ns. The chip is the 32 KB one where the design file defines
ESC_MEMORY_32K.

Each case is written again by the case generator at that period and compared word for word with the
committed files. The receive and expected transmit streams must be equal. In the control stream,
every sync_out check (pulse count and the range of its length in core cycles) and every other word
must be equal, except that a committed wait may be longer than the one written at the period (a
longer settle time judges nothing), never shorter. A committed case without a core-period word is
compared as if it carried the design file's.

usage: python3 tests/case_period/check.py [--cases DIR] [--design FILE]
Prints a line per case and CASE PERIOD PASS or CASE PERIOD FAIL; exits 1 on a failure.
"""
import argparse
import io
import json
import os
import sys
from contextlib import redirect_stdout

root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(root, "model"))

import stimulus  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"))
parser.add_argument("--design", default=os.path.join(root, "design.json"))
args = parser.parse_args()

design = json.load(open(args.design))
clocks = {clock["port"]: clock for clock in design["clocks"]}
period_ps = round(clocks["clk_core"]["period_ns"] * 1000)
chip = "32k" if "ESC_MEMORY_32K" in design.get("defines", []) else "64k"

# the generator's scenarios, each given the design's period where neither the run nor the table
# sets one, with the index of every wait and every sync_out check word it writes
marks = {}
plain_init = stimulus.Scenario.__init__
plain_wait = stimulus.Scenario.wait_ns
plain_sync = stimulus.Scenario.check_sync
plain_forget = stimulus.Scenario.forget_sync


def init_at_period(self, *positional, **named):
    plain_init(self, *positional, **named)
    core = stimulus.word(stimulus.OP_CORE_PERIOD, round(self.core_ns * 1000))
    marks[self.name] = {"wait": set(), "sync": set(), "period": self.ctrl.index(core),
                        "period_ps": round(self.core_ns * 1000)}


def wait_marked(self, ns):
    marks[self.name]["wait"].add(len(self.ctrl))
    plain_wait(self, ns)


def sync_marked(self, *positional, **named):
    plain_sync(self, *positional, **named)
    marks[self.name]["sync"].update(range(len(self.ctrl) - 3, len(self.ctrl)))


def forget_marked(self):
    plain_forget(self)
    marks[self.name]["sync"].update(range(len(self.ctrl) - 3, len(self.ctrl)))


stimulus.Scenario.__init__ = init_at_period
stimulus.Scenario.wait_ns = wait_marked
stimulus.Scenario.check_sync = sync_marked
stimulus.Scenario.forget_sync = forget_marked

import gen_cases  # noqa: E402

stimulus.Scenario.chip = chip
stimulus.Scenario.periods = gen_cases.PERIODS_PS[chip]
stimulus.Scenario.default_core_ps = period_ps


def read_words(path):
    words = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


failed = []
names = sorted(name for name in os.listdir(args.cases) if os.path.isdir(os.path.join(args.cases, name)))
if not names:
    failed.append(f"no cases in {args.cases}")
for name in names:
    if name not in gen_cases.RUNS:
        failed.append(f"{name}: no such run in the case generator")
        print(f"FAIL {name}: no such run in the case generator")
        continue
    with redirect_stdout(io.StringIO()):
        sc = gen_cases.RUNS[name]()
    mark = marks[name]
    problems = []
    for stream, words in (("rx0", sc.ports[0]), ("rx1", sc.ports[1]), ("tx0", sc.expect[0]), ("tx1", sc.expect[1])):
        path = os.path.join(args.cases, name, f"{stream}.hex")
        if not os.path.isfile(path):
            problems.append(f"{stream}.hex missing")
            continue
        written = read_words(path)
        if written != [w & 0xFFFFFFFF for w in words]:
            problems.append(f"{stream}.hex differs from the model at the period")
    path = os.path.join(args.cases, name, "ctrl.hex")
    model = [w & 0xFFFFFFFF for w in sc.ctrl]
    checks = len(mark["sync"]) // 3
    longer = 0
    own = False
    if not os.path.isfile(path):
        problems.append("ctrl.hex missing")
    else:
        written = read_words(path)
        p = mark["period"]
        own = len(written) > p and written[p] >> 24 == stimulus.OP_CORE_PERIOD
        if own:
            if written[p] != model[p]:
                problems.append(f"core-period word {written[p]:08x}, the model's is {model[p]:08x}")
        elif mark["period_ps"] != period_ps:
            problems.append("no core-period word, but the generator sets one of its own")
        else:
            written = written[:p] + [model[p]] + written[p:]
        if len(written) != len(model):
            problems.append(f"ctrl.hex has {len(written)} words, the model writes {len(model)}")
        else:
            for i, (w, m) in enumerate(zip(written, model)):
                if w == m:
                    continue
                if i in mark["wait"] and w >> 24 == m >> 24 == stimulus.OP_WAIT_NS:
                    if (w & 0xFFFFFF) >= (m & 0xFFFFFF):
                        longer += 1
                        continue
                    problems.append(f"word {i}: wait of {w & 0xFFFFFF} ns, shorter than the model's "
                                    f"{m & 0xFFFFFF} ns")
                elif i in mark["sync"]:
                    problems.append(f"word {i}: sync_out check {w:08x}, the model expects {m:08x}")
                else:
                    problems.append(f"word {i}: {w:08x}, the model writes {m:08x}")
    at = f"at {mark['period_ps'] / 1000:.3f} ns ({'own period' if own else 'design file'})"
    if problems:
        failed.append(name)
        print(f"FAIL {name} {at}: {len(problems)} differences")
        for problem in problems[:6]:
            print(f"    {problem}")
    else:
        print(f"PASS {name} {at}: {checks} sync_out checks equal, {longer} waits longer than the model's")

print("CASE PERIOD FAIL" if failed else "CASE PERIOD PASS")
sys.exit(1 if failed else 0)
