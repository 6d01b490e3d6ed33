#!/bin/sh
# The floorplan check must fail on a placed DEF whose bank 0 data macro is turned by 90 degrees.
# Usage: tests/floorplan_check_rotated.sh LAYOUT_DIR CHECK_ARGUMENTS..
set -eu
layout=$1
shift
bad=$layout/rotated_macro.def

sed -e '/g_bank\\\[0\\\]\.u_bank\.u_data\.u_macro /s/) N + HALO/) E + HALO/' "$layout/9_place.def" > "$bad"
if cmp -s "$layout/9_place.def" "$bad"; then
  echo "floorplan_check_rotated: the macro line was not found"
  exit 1
fi

if python3 checks/floorplan_check.py --floorplan "$layout/1_floorplan.def" --placed "$bad" "$@" \
    > "$layout/rotated_macro.log"; then
  echo "floorplan_check_rotated: the check passed a rotated macro"
  exit 1
fi
grep '^FAIL  macro orientation' "$layout/rotated_macro.log"
echo "floorplan_check_rotated: the check failed as it should"
