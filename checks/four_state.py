#!/usr/bin/env python3
"""Four-state run of termite_woc from reset: no control output may be unknown after it."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", re.M)


def fail(name, message):
    print(f"four-state: FAIL {name}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="what is simulated: rtl, synth or a test case")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files in order, or one netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs Verilog files")
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    masters = set()
    for path in args.sources + args.kit_models + args.models:
        if not os.path.isfile(path):
            fail(args.name, f"{path} does not exist")
    for path in args.sources:
        with open(path) as handle:
            masters.update(KIT_CELL.findall(handle.read()))

    os.makedirs(args.work, exist_ok=True)
    cells = os.path.join(args.work, "asap7_cells.v")
    log_path = os.path.join(args.work, "four_state.log")
    try:
        netlist.write_cell_models(cells, args.kit_models, masters, "checks/four_state.py")
    except netlist.NetlistError as error:
        fail(args.name, str(error))
    command = shlex.split(args.simulator) + [cells] + args.models + args.sources + [BENCH]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(args.name, f"the simulation ran past {args.timeout} s (see {log_path})")

    with open(log_path) as log:
        lines = [line.strip() for line in log if line.startswith("FOUR-STATE")]
    for line in lines:
        print(f"four-state: {args.name}: {line[len('FOUR-STATE '):]}")
    verdicts = [line for line in lines if line.startswith(("FOUR-STATE PASS", "FOUR-STATE FAIL"))]
    if result.returncode != 0:
        fail(args.name, f"the simulator exited with {result.returncode} (see {log_path})")
    if verdicts != ["FOUR-STATE PASS"]:
        fail(args.name, f"the bench gave no pass (see {log_path})")
    print(f"four-state: PASS {args.name}: no control output is unknown after the reset")


if __name__ == "__main__":
    main()
