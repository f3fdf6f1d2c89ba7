#!/bin/sh
# usage: tests/unit/lane_equiv.sh [SOURCE]
# Proves a correlator lane (rtl/tsu_corr_lane.sv by default) equal, register for register, to the lane of release 2.1.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source=${1:-rtl/tsu_corr_lane.sv}
work=$root/build/lane_equiv
rm -rf "$work"
mkdir -p "$work"

git show 40d5a31:rtl/tsu_corr_lane.sv > "$work/release21_tsu_corr_lane.sv"
cat > "$work/equiv.ys" <<EOS
read_slang --top tsu_corr_lane $work/release21_tsu_corr_lane.sv
rename tsu_corr_lane gold
read_slang --top tsu_corr_lane $source
rename tsu_corr_lane gate
proc
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOS

if TMPDIR=/tmp yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null 2>&1 \
    && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  echo "PASS lane_equiv: $(grep -o '[0-9]* are proven and 0 are unproven' "$work/equiv.log")"
else
  grep -i "unproven\|error" "$work/equiv.log" | head -n 5
  echo "FAIL lane_equiv: $source"
  exit 1
fi
