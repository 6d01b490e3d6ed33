#!/bin/sh
# The pin order check must fail on a placed DEF whose gpu0_req_valid pin is moved 10 um south.
# Usage: tests/pin_order_moved.sh PLACED_DEF PIN_ORDER WORK
set -eu
placed=$1
order=$2
work=$3
mkdir -p "$work"
bad=$work/moved_pin.def

awk '/^ *- gpu0_req_valid / { pin = 1 }
     pin && /\+ (FIXED|PLACED) \(/ { $5 -= 10000; pin = 0 }
     { print }' "$placed" > "$bad"
if cmp -s "$placed" "$bad"; then
  echo "pin_order_moved: the pin was not found"
  exit 1
fi

if python3 checks/pin_order.py --def "$bad" --check "$order" > "$work/moved_pin.log"; then
  echo "pin_order_moved: the check passed a moved pin"
  exit 1
fi
grep '^[-+]west' "$work/moved_pin.log"
echo "pin_order_moved: the check failed as it should"
