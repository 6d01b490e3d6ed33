#!/usr/bin/env python3
"""The worst endpoints of each mode and corner from a sign-off run's timing folders, for run records."""

import argparse
import glob
import os
import sys


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {"setup": [], "hold": []}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                fail(f"{path}: unreadable slack line: {line.strip()}")
            kind = "setup" if fields[1] == "max" else "hold"
            slacks[kind].append((float(fields[4]), fields[5], fields[6], fields[2]))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(args.timing, "*", "*", "sta.tsv")))
    if not tables:
        fail(f"no sta.tsv under {args.timing}")
    for path in tables:
        corner_dir = os.path.dirname(path)
        mode = os.path.basename(os.path.dirname(corner_dir))
        corner = os.path.basename(corner_dir)
        slacks = read_slacks(path)
        for kind in ("setup", "hold"):
            rows = sorted(slacks[kind])[: args.count]
            if not rows:
                fail(f"{path}: no {kind} slack lines")
            print(f"{mode} {corner} {kind}: worst {rows[0][0] * 1000:.1f} ps")
            for slack, end, start, check in rows:
                print(f"  {slack * 1000:8.1f} ps  {start} -> {end}  ({check})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
