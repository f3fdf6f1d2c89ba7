#!/usr/bin/env bash
# Runs tools/clock_report.tcl on a clock tree database and on faulted inputs made from it, and expects each fault to
# end the report in CLOCK REPORT FAIL with the failure that the fault must cause.
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
libraries=$platform/lib/NLDM
export CLOCK_DB=${1:-${CLOCK_DB:-build/flow/base/results/asap7/akialoa_tsu/base/4_cts.odb}}
export CLOCK_SDC=${CLOCK_SDC:-constraints/func.sdc}
export CLOCK_RC=${CLOCK_RC:-$platform/setRC.tcl}
export CLOCK_LIBS=${CLOCK_LIBS:-"$libraries/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
$libraries/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* $libraries/fakeregfile_128x64.lib $libraries/fakeram_256x64.lib \
$libraries/fakeram7_256x32.lib"}
domains=${CLOCK_DOMAINS:-clk_core clk_half clk_qtr}
scratch=$(mktemp -d /tmp/clock_checks.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failures=0

report() {
    local name=$1
    shift
    env "$@" CLOCK_REPORT="$scratch/$name.txt" openroad -exit -no_init -threads 4 tools/clock_report.tcl \
        >"$scratch/$name.log" 2>&1
}

expect_fail() {
    local name=$1 status=$2
    shift 2
    local missing=""
    for line in "CLOCK REPORT FAIL" "$@"; do
        grep -qF -- "$line" "$scratch/$name.txt" 2>/dev/null || missing="$missing [$line]"
    done
    if [ "$status" -ne 0 ] && [ -z "$missing" ]; then
        echo "PASS  $name fails the report"
    else
        echo "FAIL  $name: exit $status, missing$missing"
        tail -5 "$scratch/$name.log"
        failures=$((failures + 1))
    fi
}

# unchanged database
report clean
status=$?
verdict=$(tail -1 "$scratch/clean.txt" 2>/dev/null)
case $verdict in
    "CLOCK REPORT PASS" | "CLOCK REPORT FAIL")
        echo "INFO  unchanged database: $verdict (exit $status)"
        grep '^FAIL' "$scratch/clean.txt" | sed 's/^/INFO    /'
        ;;
    *)
        echo "FAIL  unchanged database: the report did not finish"
        tail -5 "$scratch/clean.log"
        failures=$((failures + 1))
        ;;
esac

# one capture register of a crossing delayed by a chain of buffers
last=${domains##* }
FAULT_OUT=$scratch/delayed.odb openroad -exit -no_init -threads 4 tests/clock/delay_sink.tcl \
    >"$scratch/delay_sink.log" 2>&1
pin=$(sed -n 's/^FAULT delayed \([^ ]*\) by .*/\1/p' "$scratch/delay_sink.log")
register=${pin%/*}
skew() {
    awk -v clock="$last" '$1 == clock && NF == 11 { print $7 }' "$1"
}
over() {
    grep -F -- " $register/" "$1" | grep -c ' over$'
}
if [ ! -f "$scratch/delayed.odb" ] || [ -z "$pin" ]; then
    echo "FAIL  delayed_sink: the fault could not be planted"
    tail -5 "$scratch/delay_sink.log"
    failures=$((failures + 1))
else
    report delayed_sink CLOCK_DB="$scratch/delayed.odb"
    expect_fail delayed_sink $? "FAIL  $last: skew" "crossing pairs over"
    before=$(skew "$scratch/clean.txt")
    after=$(skew "$scratch/delayed_sink.txt")
    if ! awk -v before="$before" -v after="$after" 'BEGIN { exit !(before != "" && after >= before + 50) }'; then
        echo "FAIL  delayed_sink: $last skew went from '$before' to '$after' ps, expected 50 ps more"
        failures=$((failures + 1))
    fi
    if [ "$(over "$scratch/delayed_sink.txt")" -le "$(over "$scratch/clean.txt")" ]; then
        echo "FAIL  delayed_sink: no more pairs of $register over the limit than before"
        failures=$((failures + 1))
    fi
fi

# database missing
report missing_database CLOCK_DB="$scratch/none.odb"
expect_fail missing_database $? "FAIL  inputs: the database"

# a root pin that the database does not have
report wrong_root CLOCK_ROOTS="clk_core u_clock_gen.no_such_mux/Y clk_half u_clock_gen.u_hub.u_mux_half.u_mux/Y clk_qtr u_clock_gen.u_hub.u_mux_qtr.u_mux/Y"
expect_fail wrong_root $? "FAIL  clk_core: no root pin"

# one domain alone has no crossings, and no SLVT cell is allowed
report no_crossings CLOCK_DOMAINS="${domains%% *}" CLOCK_SLVT_PCT=0
expect_fail no_crossings $? "FAIL  no crossing pairs found" "FAIL  SLVT share"

# the level breakdown on a database that does not exist
LEVELS_DB="$scratch/none.odb" LEVELS_SDC="$CLOCK_SDC" LEVELS_LIBS="$CLOCK_LIBS" LEVELS_REPORT="$scratch/levels.txt" \
    openroad -exit -no_init -threads 4 tools/clock_levels.tcl >"$scratch/levels.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^FAIL  inputs' "$scratch/levels.txt" 2>/dev/null; then
    echo "PASS  missing_database fails the level breakdown"
else
    echo "FAIL  missing_database: the level breakdown exited $status without its input failure"
    failures=$((failures + 1))
fi

exit $((failures > 0))
