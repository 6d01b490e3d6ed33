#!/bin/sh
# The Liberty comparison must fail when one measured arc of the block moves by 10 ps.
# Usage: tests/liberty_compare_shifted.sh VIEW_DIR DESIGN CORNER TOLERANCE EARLY LATE
set -eu
views=$1
design=$2
corner=$3
block=$views/port_timing_$corner.tsv
bad=$views/port_timing_${corner}_shifted.tsv

awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { $4 += 10 } { print }' "$block" > "$bad"
if cmp -s "$block" "$bad"; then
  echo "liberty_compare_shifted: no arc was moved"
  exit 1
fi

if python3 checks/liberty_compare.py --liberty "$views/${design}_$corner.lib" --block "$bad" --tolerance "$4" \
    --derate "$5" "$6" > "$views/liberty_compare_shifted.log"; then
  echo "liberty_compare_shifted: the comparison passed a moved arc"
  exit 1
fi
grep 'over the tolerance' "$views/liberty_compare_shifted.log"
echo "liberty_compare_shifted: the comparison failed as it should"
