#!/bin/sh
# usage: tests/unit/faults.sh
# Each planted fault is applied to a copy of the sources, and its unit bench must fail on it with the message named.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# fault, unit, expected message
faults="
tsu_range_tagger_saturated_early|tsu_range_tagger|FAIL tagger: SATURATED changed alone
tsu_range_tagger_range_each_cycle|tsu_range_tagger|FAIL tagger occasion
tsu_tracker_stop_at_once|tsu_tracker|FAIL tracker: stop seen 1 cycle after the last chip
tsu_tracker_stop_unlatched|tsu_tracker|FAIL tracker: stop seen for one cycle
"

status=0
echo "$faults" | while IFS='|' read -r fault unit message; do
  [ -n "$fault" ] || continue
  copy=$root/build/unit_faults/$fault
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r rtl sim "$copy/"
  cp -r tests/unit "$copy/tests/"
  if ! patch -d "$copy" -p1 -N -F 0 --batch --no-backup-if-mismatch < "tests/unit/faults/$fault.patch" > "$copy/patch.log" 2>&1 \
      || grep -q 'offset\|fuzz\|FAILED\|Skipping' "$copy/patch.log"; then
    cat "$copy/patch.log"
    echo "FAIL $fault: the fault does not apply cleanly"
    exit 1
  fi
  "$copy/tests/unit/run.sh" "$unit" > "$copy/unit.log" 2>&1 || true
  if grep -q "FAIL $unit: build" "$copy/unit.log"; then
    tail -n 20 "$copy/unit.log"
    echo "FAIL $fault: the faulty copy does not build"
    exit 1
  fi
  if ! tail -n 1 "$copy/unit.log" | grep -qx "FAIL $unit"; then
    echo "FAIL $fault: the unit bench of $unit passed the faulty copy"
    exit 1
  fi
  if ! grep -q "$message" "$copy/unit.log"; then
    echo "FAIL $fault: the unit bench of $unit failed, but not with '$message'"
    exit 1
  fi
  echo "PASS $fault: $(grep -c "$message" "$copy/unit.log") failing checks, first: $(grep -m 1 "$message" "$copy/unit.log")"
done || status=1
exit $status
