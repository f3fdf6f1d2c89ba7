#!/usr/bin/env bash
# Plants one fault at a time in a placed run and expects the flow's hooks, tools/check_floorplan.tcl and
# tools/spare_report.tcl to stop on it, after the unchanged run has passed both tools.
set -u
cd "$(dirname "$0")/.."
results=${1:?usage: tests/flow_checks.sh RESULTS_FOLDER (the run holding 2_floorplan.odb and 3_place.odb)}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=$PWD/flow
export FAULT_RESULTS=$results
scratch=$(mktemp -d /tmp/flow_checks.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failures=0

check() {
    CHECK_DB=$1 CHECK_SYNTH=${2:-$results/1_synth.odb} CHECK_CONFIG=flow/config.mk openroad -exit -no_init -threads 4 \
        tools/check_floorplan.tcl >"$scratch/check.log" 2>&1
}
spares() {
    SPARE_DB=$1 SPARE_REPORT=$scratch/spare_report.txt openroad -exit -no_init -threads 4 tools/spare_report.tcl \
        >"$scratch/spares.log" 2>&1
}

if check "$results/3_place.odb"; then
    echo "PASS  clean run passes check_floorplan"
else
    echo "FAIL  clean run fails check_floorplan"
    grep FAIL "$scratch/check.log"
    failures=$((failures + 1))
fi
if spares "$results/3_place.odb"; then
    echo "PASS  clean run passes spare_report"
else
    echo "FAIL  clean run fails spare_report"
    grep FAIL "$scratch/spares.log"
    failures=$((failures + 1))
fi

# faults that the flow's hooks must stop on, with the message each must give
for case in unmatched_name:FLW-0951 unconstrained_endpoint:FLW-0952 illegal_macro:FLW-0961 \
        unconnected_supply:FLW-0931; do
    fault=${case%%:*}
    message=${case#*:}
    mkdir -p "$scratch/$fault"
    FAULT=$fault FAULT_SCRATCH=$scratch/$fault openroad -exit -no_init -threads 4 \
        tests/cases/flow_faults/apply_fault.tcl >"$scratch/$fault.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "$message" "$scratch/$fault.log"; then
        echo "PASS  $fault stops the flow ($message)"
    else
        echo "FAIL  $fault: exit $status, expected $message"
        tail -5 "$scratch/$fault.log"
        failures=$((failures + 1))
    fi
done

# faults that check_floorplan must reject, with the check that must fail
for case in mirrored_window:macro_orientation pin_off_edge:pin_sides cell_in_halo:halo_clear broken_chain:scan_chains; do
    fault=${case%%:*}
    item=${case#*:}
    FAULT=$fault FAULT_DB=$results/3_place.odb FAULT_OUT=$scratch/$fault.odb openroad -exit -no_init \
        tests/cases/flow_faults/break_floorplan.tcl >"$scratch/$fault.log" 2>&1
    if [ ! -f "$scratch/$fault.odb" ]; then
        echo "FAIL  $fault: the fault could not be planted"
        tail -5 "$scratch/$fault.log"
        failures=$((failures + 1))
    elif ! check "$scratch/$fault.odb" && grep -q "^FAIL  $item " "$scratch/check.log"; then
        echo "PASS  $fault fails check_floorplan ($item)"
    else
        echo "FAIL  $fault: check_floorplan did not fail $item"
        failures=$((failures + 1))
    fi
done

# a synthesized netlist beyond the starting utilization band
FAULT=netlist_overfilled FAULT_DB=$results/1_synth.odb FAULT_OUT=$scratch/overfilled.odb openroad -exit -no_init \
    tests/cases/flow_faults/break_floorplan.tcl >"$scratch/overfilled.log" 2>&1
if [ ! -f "$scratch/overfilled.odb" ]; then
    echo "FAIL  netlist_overfilled: the fault could not be planted"
    failures=$((failures + 1))
elif ! check "$results/3_place.odb" "$scratch/overfilled.odb" && grep -q "^FAIL  utilization " "$scratch/check.log"; then
    echo "PASS  netlist_overfilled fails check_floorplan (utilization)"
else
    echo "FAIL  netlist_overfilled: check_floorplan did not fail utilization"
    failures=$((failures + 1))
fi

# faults that spare_report must reject, the last two on spares that a metal-only change has used
for case in spare_cell_missing:group_mix spares_west_missing:reach_register_core spare_use_dont_touch:used_dont_touch \
        spare_use_wrong_tie:used_connections; do
    fault=${case%%:*}
    item=${case#*:}
    FAULT=$fault FAULT_DB=$results/3_place.odb FAULT_OUT=$scratch/$fault.odb openroad -exit -no_init \
        tests/cases/flow_faults/break_floorplan.tcl >"$scratch/$fault.log" 2>&1
    if [ ! -f "$scratch/$fault.odb" ]; then
        echo "FAIL  $fault: the fault could not be planted"
        failures=$((failures + 1))
    elif ! spares "$scratch/$fault.odb" && grep -q "^FAIL  $item " "$scratch/spares.log"; then
        echo "PASS  $fault fails spare_report ($item)"
    else
        echo "FAIL  $fault: spare_report did not fail $item"
        failures=$((failures + 1))
    fi
done

# a correct use of five spares of one group, which spare_report must pass and list
FAULT=spare_use FAULT_DB=$results/3_place.odb FAULT_OUT=$scratch/spare_use.odb openroad -exit -no_init \
    tests/cases/flow_faults/break_floorplan.tcl >"$scratch/spare_use.log" 2>&1
if [ ! -f "$scratch/spare_use.odb" ]; then
    echo "FAIL  spare_use: the use could not be planted"
    failures=$((failures + 1))
elif spares "$scratch/spare_use.odb" \
    && [ "$(grep -c '^      used             spare_17_' "$scratch/spares.log")" -eq 5 ]; then
    echo "PASS  spare_use passes spare_report, which lists its five spares"
else
    echo "FAIL  spare_use: spare_report failed or did not list the five spares"
    grep "FAIL\|used  " "$scratch/spares.log"
    failures=$((failures + 1))
fi

echo "flow_checks: $failures failed"
[ $failures -eq 0 ]
