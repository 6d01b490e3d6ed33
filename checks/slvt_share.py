#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or a DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
# Taps, fillers and decaps carry no logic and are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt-share: FAIL {message}")
    sys.exit(1)


def def_masters(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and {len(masters)} were read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="gate-level Verilog (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, required=True, help="largest share, as a fraction")
    parser.add_argument("--macros", nargs="*", default=[], help="macro masters, which are not counted")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"{args.design} does not exist")
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        try:
            masters = [cell.master for cell in netlist.Netlist(args.design, "termite_woc").instances.values()]
        except netlist.NetlistError as error:
            fail(f"{args.design}: {error}")

    cells = 0
    slvt = 0
    unknown = set()
    for master in masters:
        kind = KIT_CELL.match(master)
        if not kind:
            if master not in args.macros:
                unknown.add(master)
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += kind.group(1) == "SL"
    if unknown:
        fail(f"{args.design} has cells of unknown masters: {', '.join(sorted(unknown)[:5])}")
    if cells == 0:
        fail(f"{args.design} has no standard cells")

    share = slvt / cells
    print(f"slvt-share: {args.design}: {slvt} SLVT cells of {cells}")
    print(f"FIGURE slvt_pct {100 * share:.2f}")
    if share > args.limit:
        fail(f"SLVT share {100 * share:.2f}% is over {100 * args.limit:.0f}%")
    print(f"slvt-share: PASS {100 * share:.2f}% against {100 * args.limit:.0f}%")


if __name__ == "__main__":
    main()
