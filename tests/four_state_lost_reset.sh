#!/bin/sh
# The four-state check must fail on a copy of the RTL whose ingress queue count has no reset.
# Usage: tests/four_state_lost_reset.sh WORK RTL_FILES -- FOUR_STATE_OPTIONS..
set -eu
work=$1
shift
rm -rf "$work/rtl"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -s -d "$work" -p1 < tests/cases/four_state_lost_reset.patch

sources=""
while [ "$1" != "--" ]; do
  sources="$sources $work/$1"
  shift
done
shift

if python3 checks/four_state.py --name lost-reset --sources $sources --work "$work/run" "$@" > "$work/check.log"; then
  cat "$work/check.log"
  echo "four_state_lost_reset: the check passed an RTL with a reset removed"
  exit 1
fi
cat "$work/check.log"
if ! grep -q 'unknown gpu0_req_ready' "$work/check.log"; then
  echo "four_state_lost_reset: the check failed, but not on gpu0_req_ready"
  exit 1
fi
echo "four_state_lost_reset: the check failed as it should"
