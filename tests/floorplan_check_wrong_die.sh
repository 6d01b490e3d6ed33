#!/bin/sh
# The floorplan check must fail on a floorplan DEF whose die is that of run r02 (330.3 x 207.1 um).
# Usage: tests/floorplan_check_wrong_die.sh LAYOUT_DIR CHECK_ARGUMENTS..
set -eu
layout=$1
shift
bad=$layout/wrong_die.def

sed -e 's/^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* ) ;/DIEAREA ( 0 0 ) ( 330318 207090 ) ;/' "$layout/1_floorplan.def" > "$bad"
if cmp -s "$layout/1_floorplan.def" "$bad"; then
  echo "floorplan_check_wrong_die: the DIEAREA line was not found"
  exit 1
fi

if python3 checks/floorplan_check.py --floorplan "$bad" --placed "$layout/9_place.def" "$@" \
    > "$layout/wrong_die.log"; then
  echo "floorplan_check_wrong_die: the check passed a die of the wrong size"
  exit 1
fi
grep '^FAIL  die outline' "$layout/wrong_die.log"
grep '^FAIL  die area' "$layout/wrong_die.log"
echo "floorplan_check_wrong_die: the check failed as it should"
