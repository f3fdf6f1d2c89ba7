#!/bin/bash
# usage: tests/integration/run.sh [HANDOFF_DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=$(cd "${1:-$root/build/handoff}" && pwd) || exit 1
work=$root/build/integration
platform=/opt/orfs/flow/platforms/asap7
status=0
rm -rf "$work"
mkdir -p "$work"

corner_libs() {
    local libs=""
    for vt in LVT SLVT; do
        for family in AO INVBUF OA SEQ SIMPLE; do
            libs="$libs $(ls $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_$1_nldm_*)"
        done
    done
    for macro in fakeregfile_128x64 fakeram_256x64 fakeram7_256x32; do
        libs="$libs $platform/lib/NLDM/$macro.lib"
    done
    echo $libs
}

top() {
    local corner=$1 max=$2 min=$3 log=$4
    mkdir -p "$work/$log"
    TRIAL_HANDOFF=$handoff TRIAL_WORK=$work/$log TRIAL_CORNER=$corner TRIAL_PLATFORM=$platform \
        TRIAL_LIBERTY_MAX=$max TRIAL_LIBERTY_MIN=$min TRIAL_SDC=$root/tests/integration/top.sdc \
        sta -no_init -exit "$root/tests/integration/top.tcl" > "$work/$log.log" 2>&1
}

# four abstracts in one top level
for corner in SS FF; do
    top $corner "$handoff/akialoa_tsu_func_${corner}_max.lib" "$handoff/akialoa_tsu_func_${corner}_min.lib" top_$corner \
        || status=1
    grep '^integration:' "$work/top_$corner.log" || { tail -n 5 "$work/top_$corner.log"; status=1; }
done

# the hand-off constraints on the hand-off netlist and parasitics
for corner in SS FF; do
    for mode in func shift; do
        TRIAL_HANDOFF=$handoff TRIAL_CORNER=$corner TRIAL_MODE=$mode TRIAL_LIBS="$(corner_libs $corner)" \
            sta -no_init -exit "$root/tests/integration/flat.tcl" > "$work/flat_${mode}_$corner.log" 2>&1 || status=1
        grep '^integration:' "$work/flat_${mode}_$corner.log" || { tail -n 5 "$work/flat_${mode}_$corner.log"; status=1; }
    done
done

# Negative cases, each of which must fail: the SS abstract without the setup arc of ingress_data[0], and the FF
# abstract read as SS.
for side in max min; do
    HANDOFF_IN=$handoff/akialoa_tsu_func_SS_$side.lib HANDOFF_OUT=$work/broken_SS_$side.lib tclsh /dev/stdin <<'EOF' \
        || { echo "integration: no abstract without the arc"; status=1; }
set channel [open $::env(HANDOFF_IN)]
set lines [split [read $channel] \n]
close $channel
set pin [lsearch -exact $lines "      pin (\"ingress_data\[0\]\") \{"]
set type [lsearch -start [expr {max($pin, 0)}] -exact $lines "          timing_type : setup_rising;"]
if {$pin < 0 || $type < 0 || [lindex $lines [expr {$type - 2}]] ne "        timing () \{"} {
    error "no setup arc of ingress_data\[0\] to remove"
}
set lines [lreplace $lines [expr {$type - 2}] [expr {$type + 3}]]
set channel [open $::env(HANDOFF_OUT) w]
puts -nonewline $channel [join $lines \n]
close $channel
EOF
done
negative() {
    local log=$1 cause=$2
    shift 2
    if top "$@" $log; then
        echo "integration: the negative case $log passed, but must fail"
        status=1
    elif grep -q "$cause" "$work/$log.log"; then
        echo "integration: negative case $log fails as it must: $(grep -m1 "$cause" "$work/$log.log")"
    else
        echo "integration: the negative case $log failed without the expected cause: $cause"
        tail -n 5 "$work/$log.log"
        status=1
    fi
}
negative negative_arc "unconstrained top ports: .*tsu0_ingress_data\[0\]" SS "$work/broken_SS_max.lib" \
    "$work/broken_SS_min.lib"
negative negative_corner "integration: FAIL at SS" SS "$handoff/akialoa_tsu_func_FF_max.lib" \
    "$handoff/akialoa_tsu_func_FF_min.lib"

if [ $status -ne 0 ]; then
    echo "integration: FAIL"
    exit 1
fi
echo "integration: PASS"
