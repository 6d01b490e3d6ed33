#!/usr/bin/env python3
"""Edge and bank latencies that the bench measured on the final netlist in sign-off's gate-level runs."""

import argparse
import glob
import os
import re
import sys
import tomllib

FIGURES = ("edge_latency_max_cycles", "bank_latency_spread_cycles")


def fail(message):
    print(f"latency: FAIL {message}")
    sys.exit(1)


def goal_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    bounds = {}
    for goal in limits.get("goal", []):
        name = goal.get("figure", "").removeprefix("bench_")
        if name in FIGURES and "max" in goal:
            bounds[name] = goal["max"]
    missing = [name for name in FIGURES if name not in bounds]
    if missing:
        fail(f"{path} gives no maximum for {', '.join(missing)}")
    return bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of the final netlist's gate-level runs")
    parser.add_argument("--run", default="test=latency", help="name of the bench run that prints the figures")
    parser.add_argument("--limits", required=True, help="the locked limits, whose goals bound both figures")
    args = parser.parse_args()

    bounds = goal_limits(args.limits)
    if not os.path.isdir(args.logs):
        fail(f"{args.logs} does not exist; sign-off's gate-level runs have not been made")
    logs = sorted(glob.glob(os.path.join(args.logs, f"run.{glob.escape(args.run)}.*.log")))
    if not logs:
        fail(f"{args.logs} holds no log of the run {args.run}")

    failures = 0
    worst = {}
    for path in logs:
        with open(path, errors="replace") as handle:
            text = handle.read()
        start = os.path.basename(path)[len(f"run.{args.run}."):-len(".log")]
        for name in FIGURES:
            values = re.findall(rf"^FIGURE {name} (-?\d+(?:\.\d+)?)\s*$", text, re.M)
            if len(values) != 1:
                print(f"latency: FAIL {start}: {len(values)} lines give {name}")
                failures += 1
                continue
            value = float(values[0])
            worst[name] = max(worst.get(name, value), value)
            good = value <= bounds[name]
            print(f"latency: {'PASS' if good else 'FAIL'} {start}: {name} {values[0]} (at most {bounds[name]})")
            failures += not good
    for name, value in worst.items():
        print(f"FIGURE {name} {value:g}")
    if failures:
        fail(f"{failures} of {len(FIGURES) * len(logs)} figures are missing or over, in {len(logs)} logs")
    print(f"latency: PASS {len(logs)} starts of {args.run} on the final netlist")


if __name__ == "__main__":
    main()
