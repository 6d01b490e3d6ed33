#!/usr/bin/env python3
"""Workload rates over many traffic seeds, after the bench's prefill and from empty.

The prefilled runs are held to the locked minimum of the output rate. The runs from empty are
only reported, with the picks they lose."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import netlist  # noqa: E402

KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", re.M)
OUT_GOAL = "bench_out_sectors_per_cycle"
BENCH_SEED = 0


def fail(message):
    print(f"throughput-seeds: FAIL {message}")
    sys.exit(1)


def out_minimum(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == OUT_GOAL and "min" in goal:
            return float(goal["min"])
    fail(f"{path} gives no minimum for {OUT_GOAL}")


def read_design(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    masters = set()
    for path in design["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            masters.update(KIT_CELL.findall(handle.read()))
    return design, masters


def sim_sources(design, cells, models):
    bench = design["bench"]
    sources = [cells] + models + design["files"] + bench["files"]
    includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    period = design["clocks"][0]["period_ns"]
    return sources, includes, period


def run_seed(seed, label, command, work, timeout):
    log_path = os.path.join(work, f"seed{seed}_{label}.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log_path, errors="replace") as log:
        text = log.read()
    figures = {}
    for name in ("in_sectors_per_cycle", "out_sectors_per_cycle"):
        values = re.findall(rf"^FIGURE {name} (\d+(?:\.\d+)?)\s*$", text, re.M)
        figures[name] = float(values[-1]) if len(values) == 1 else None
    counts = re.findall(r"^INFO workload sectors in (\d+) out (\d+) in (\d+) cycles\s*$", text, re.M)
    lost = None
    if len(counts) == 1:
        sent, window = int(counts[0][1]), int(counts[0][2])
        lost = 2 * window - sent
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.M)
    return {"seed": seed, "label": label, "code": code, "log": log_path, "lost": lost,
            "verdict": verdicts[-1] if verdicts else "none", **figures}


def rate(result, name):
    value = result[name]
    return f"{value:8.4f}" if value is not None else f"{'-':>8}"


def summary(label, results):
    for name, short in (("in_sectors_per_cycle", "in"), ("out_sectors_per_cycle", "out")):
        values = [result[name] for result in results if result[name] is not None]
        if values:
            print(f"{label} {short:>3}: min {min(values):.4f} mean {statistics.mean(values):.4f} over {len(values)} seeds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs Verilog files")
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--limits", required=True, help="the locked limits, whose goal gives the least output rate")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--seeds", type=int, default=20, help="traffic seeds 1 to N beside the bench's own")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs, such as +warm_up=1000")
    args = parser.parse_args()

    minimum = out_minimum(args.limits)
    for path in args.kit_models + args.models:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(args.work, exist_ok=True)
    cells = os.path.abspath(os.path.join(args.work, "asap7_cells.v"))
    design, masters = read_design(args.design)
    try:
        netlist.write_cell_models(cells, args.kit_models, masters, "tests/throughput_seeds.py")
    except netlist.NetlistError as error:
        fail(str(error))
    sources, includes, period = sim_sources(design, cells, args.models)

    seeds = [BENCH_SEED] + list(range(1, args.seeds + 1))
    base = shlex.split(args.simulator) + includes + sources
    runs = []
    for seed in seeds:
        command = base + ["+test=workload", f"+seed={seed}"] + args.plusargs + [f"+period_ns={period}"]
        runs.append((seed, "prefill", command))
        runs.append((seed, "empty", command + ["+prefill=0"]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_seed, seed, label, command, args.work, args.timeout) for seed, label, command in runs]
        results = [future.result() for future in futures]
    prefilled = {result["seed"]: result for result in results if result["label"] == "prefill"}
    empty = {result["seed"]: result for result in results if result["label"] == "empty"}

    failures = []
    print(f"{'':>6} {'after the prefill':^25}  {'from empty':^23}")
    print(f"{'seed':>6} {'in':>8} {'out':>8}  bench  {'in':>8} {'out':>8}  lost")
    for seed in seeds:
        held, free = prefilled[seed], empty[seed]
        note = " (the bench's own seed)" if seed == BENCH_SEED else ""
        lost = f"{free['lost']:>5}" if free["lost"] is not None else f"{'-':>5}"
        print(f"{seed:>6} {rate(held, 'in_sectors_per_cycle')} {rate(held, 'out_sectors_per_cycle')}  "
              f"{held['verdict']:<5}  {rate(free, 'in_sectors_per_cycle')} {rate(free, 'out_sectors_per_cycle')} {lost}{note}")
        for result in (held, free):
            where = f"seed {seed} {'from empty' if result is free else 'after the prefill'}"
            if result["code"] is None:
                failures.append(f"{where} ran past {args.timeout} s (see {result['log']})")
            elif None in (result["in_sectors_per_cycle"], result["out_sectors_per_cycle"], result["lost"]):
                failures.append(f"{where} printed no rates, exit {result['code']} (see {result['log']})")
        out = held["out_sectors_per_cycle"]
        if held["code"] is None or out is None:
            continue
        if out < minimum:
            failures.append(f"seed {seed} sends {out:.4f} sectors a cycle after the prefill, below {minimum:g}")
        elif held["verdict"] != "PASS":
            failures.append(f"seed {seed} ends with bench verdict {held['verdict']} after the prefill (see {held['log']})")

    drawn = [seed for seed in seeds if seed != BENCH_SEED]
    summary("prefill", [prefilled[seed] for seed in drawn])
    summary("empty  ", [empty[seed] for seed in drawn])
    losses = [empty[seed]["lost"] for seed in drawn if empty[seed]["lost"] is not None]
    if losses:
        print(f"empty lost picks: {sum(losses)} in all, mean {statistics.mean(losses):.1f}, worst {max(losses)}, "
              f"{losses.count(0)} of {len(losses)} seeds clean")

    for message in failures:
        print(f"throughput-seeds: FAIL {message}")
    if failures:
        sys.exit(1)
    print(f"throughput-seeds: PASS every seed sends at least {minimum:g} sectors a cycle after the prefill")


if __name__ == "__main__":
    main()
