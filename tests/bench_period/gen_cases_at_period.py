"""Writes the bench's cases as the reference model does, with every case that sets no core period of its own
given the period of design.json, so that its expectations in core cycles match the clock it runs at."""
import argparse
import json
import os
import sys

root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(root, "model"))

import stimulus  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--design", default=os.path.join(root, "design.json"))
parser.add_argument("--out", required=True)
parser.add_argument("runs", nargs="+")
args = parser.parse_args()

clocks = {clock["port"]: clock for clock in json.load(open(args.design))["clocks"]}
period_ps = round(clocks["clk_core"]["period_ns"] * 1000)

plain_init = stimulus.Scenario.__init__


def init_at_period(self, *positional, core_ps=None, **named):
    plain_init(self, *positional, core_ps=core_ps or period_ps, **named)


stimulus.Scenario.__init__ = init_at_period

import gen_cases  # noqa: E402

sys.argv = [sys.argv[0], "--out", args.out] + args.runs
sys.exit(gen_cases.main())
