#!/usr/bin/env python3
"""The kit's KLayout deck on the power grid alone: the floorplan GDS cut to M4 and up, counted by rule."""

import argparse
import collections
import fnmatch
import re
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

# GDS layer numbers of M4 to M9 and of the cuts V4 to V8 between them
UPPER_LAYERS = {40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
FINISHED = "GRID DECK FINISHED"
# Rules whose absence means the deck did not run as expected
EXPECTED_RULES = ("M6.W.2", "M7.W.2", "V6.S.1-2-3", "V7.M7.EN.1", "V8.S.1-2")


def cut_to_upper_layers(source, target, top):
    layout = db.Layout()
    layout.read(str(source))
    if layout.cell(top) is None:
        sys.exit(f"grid_drc: {source} has no cell {top}")
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer not in UPPER_LAYERS:
            layout.delete_layer(index)
    layout.write(str(target))


def flat_deck(lydrc, target):
    # The deck runs flat and on one thread, as sign-off runs it.
    text = ElementTree.parse(lydrc).findtext("text")
    if not text:
        sys.exit(f"grid_drc: {lydrc} holds no deck")
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    target.write_text(text + f'\nputs "{FINISHED}"\n')


def markers_by_rule(report):
    root = ElementTree.parse(report).getroot()
    rules = [(category.findtext("name") or "").strip("'") for category in root.find("categories")]
    counts = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    return rules, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS streamed from the floorplan DEF")
    parser.add_argument("--deck", required=True, help="the kit's KLayout deck (.lydrc)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the cut GDS, the deck and its report")
    parser.add_argument("--allow", nargs="*", default=[], help="rules, with * patterns, that are counted and not judged")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    upper, deck, report, log = work / "grid.gds", work / "deck.drc", work / "grid.lyrdb", work / "deck.log"
    report.unlink(missing_ok=True)
    cut_to_upper_layers(arguments.gds, upper, arguments.top)
    flat_deck(arguments.deck, deck)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={upper.resolve()}",
               "-rd", f"report_file={report.resolve()}"]
    try:
        with open(log, "w") as output:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout, check=True)
    except (subprocess.TimeoutExpired, subprocess.CalledProcessError) as error:
        sys.exit(f"grid_drc: the deck did not finish ({error}); see {log}")
    if FINISHED not in log.read_text() or not report.exists():
        sys.exit(f"grid_drc: the deck stopped early; see {log}")

    rules, counts = markers_by_rule(report)
    missing = [rule for rule in EXPECTED_RULES if rule not in rules]
    if missing:
        sys.exit(f"grid_drc: the deck did not run {', '.join(missing)}")

    failed = 0
    for rule, count in sorted(counts.items()):
        allowed = any(fnmatch.fnmatchcase(rule, pattern) for pattern in arguments.allow)
        print(f"{'NOTE' if allowed else 'FAIL'}  {rule}: {count} markers" + (" (not judged)" if allowed else ""))
        failed += not allowed
    print(f"grid_drc: {len(rules)} rules run on M4 to M9, {sum(counts.values())} markers, "
          f"{failed} rules failed; markers in {report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
