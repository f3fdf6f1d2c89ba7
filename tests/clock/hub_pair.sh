#!/usr/bin/env bash
# Runs tools/clock_report.tcl on small placed netlists of the clock hub's shape (tests/cases/hub_pair), each with one
# crossing pair, and expects the report to pass or fail each pair as its spread requires.
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
script=${CLOCK_SCRIPT:-tools/clock_report.tcl}
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
export CLOCK_LIBS="$libraries/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
$libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
export CLOCK_SDC=tests/cases/hub_pair/hub_pair.sdc
export CLOCK_RC=$FLOW_HOME/platforms/asap7/setRC.tcl
export CLOCK_DOMAINS="clk_core clk_half"
export CLOCK_ROOTS="clk_core u_core_root/Y clk_half u_half_root/Y"
export CLOCK_INSERTION_PS="clk_core 350 clk_half 420"
unset CLOCK_SPEF CLOCK_PARASITICS CLOCK_SKEW_PS CLOCK_SPREAD_PS CLOCK_SLVT_PCT
scratch=$(mktemp -d /tmp/hub_pair.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failures=0

# name, launch clock, buffers below each root, expected verdict, and the register whose late arrival gives the spread
# late_capture: clk_half reaches the capture register about 90 ps after clk_core reaches the launch register, so the
# pair is read from the capture register's late arrival.
# early_capture: the same gap the other way, launched on clk_half.
# near: clk_half about 30 ps after clk_core, within the limit with both derate windows added.
for case in late_capture:clk_core:13:13:FAIL:capture early_capture:clk_half:13:13:FAIL:launch \
        near:clk_core:13:10:PASS:capture; do
    IFS=: read -r name launch core half verdict binding <<<"$case"
    HUB_LAUNCH=$launch HUB_CORE_STAGES=$core HUB_HALF_STAGES=$half HUB_OUT=$scratch/$name.odb \
        openroad -exit -no_init -threads 2 tests/cases/hub_pair/place_hub.tcl >"$scratch/$name.place.log" 2>&1
    if [ ! -f "$scratch/$name.odb" ]; then
        echo "FAIL  $name: the netlist could not be placed"
        tail -5 "$scratch/$name.place.log"
        failures=$((failures + 1))
        continue
    fi
    CLOCK_DB=$scratch/$name.odb CLOCK_REPORT=$scratch/$name.txt openroad -exit -no_init -threads 2 "$script" \
        >"$scratch/$name.log" 2>&1
    status=$?
    row=$(grep -E '^ +1 +-?[0-9]' "$scratch/$name.txt" 2>/dev/null)
    spread=$(awk '{ print $2 }' <<<"$row")
    problems=""
    if [ "$verdict" = FAIL ]; then
        [ "$status" -ne 0 ] || problems="$problems exit 0,"
        grep -qx "FAIL  1 crossing pairs over 80 ps" "$scratch/$name.txt" 2>/dev/null \
            || problems="$problems no failure of the pair,"
        grep -qE ' over$' <<<"$row" || problems="$problems pair not marked over,"
    else
        [ "$status" -eq 0 ] || problems="$problems exit $status,"
        if grep -q '^FAIL' "$scratch/$name.txt" 2>/dev/null; then
            problems="$problems $(grep -c '^FAIL' "$scratch/$name.txt") failures,"
        fi
    fi
    grep -qx "CLOCK REPORT $verdict" "$scratch/$name.txt" 2>/dev/null || problems="$problems verdict not $verdict,"
    awk -v late="$binding" '$3 == late { found = 1 } END { exit !found }' <<<"$row" \
        || problems="$problems spread not from the $binding register,"
    if [ -z "$problems" ]; then
        echo "PASS  $name: spread $spread ps, report $verdict"
    else
        echo "FAIL  $name: spread '$spread' ps,${problems%,}"
        grep -E '^FAIL|REPORT' "$scratch/$name.txt" 2>/dev/null || tail -5 "$scratch/$name.log"
        failures=$((failures + 1))
    fi
done

echo "hub_pair: $failures failed"
[ $failures -eq 0 ]
