#!/bin/bash
# usage: [INTEGRATION_WORK=folder] tests/integration/run.sh [HANDOFF_DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=$(cd "${1:-$root/build/handoff}" && pwd) || exit 1
work=${INTEGRATION_WORK:-$root/build/integration}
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

# A top level in func or shift from the given abstracts. Further settings (driver, load, the block figures to compare
# with) come in as TRIAL_ variables of the caller.
top() {
    local mode=$1 corner=$2 max=$3 min=$4 log=$5
    local sdc=$root/tests/integration/top.sdc
    [ "$mode" = shift ] && sdc=$root/tests/integration/top_shift.sdc
    mkdir -p "$work/$log"
    TRIAL_HANDOFF=$handoff TRIAL_WORK=$work/$log TRIAL_CORNER=$corner TRIAL_MODE=$mode TRIAL_PLATFORM=$platform \
        TRIAL_LIBERTY_MAX=$max TRIAL_LIBERTY_MIN=$min TRIAL_SDC=$sdc \
        sta -no_init -exit "$root/tests/integration/top.tcl" > "$work/$log.log" 2>&1
}

# four abstracts in one top level, in each mode
for corner in SS FF; do
    for mode in func shift; do
        log=top_$corner
        [ $mode = shift ] && log=shift_$corner
        top $mode $corner "$handoff/akialoa_tsu_${mode}_${corner}_max.lib" "$handoff/akialoa_tsu_${mode}_${corner}_min.lib" \
            $log || status=1
        grep '^integration:' "$work/$log.log" || { tail -n 5 "$work/$log.log"; status=1; }
    done
done

# the hand-off constraints on the hand-off netlist and parasitics
for corner in SS FF; do
    for mode in func shift; do
        TRIAL_HANDOFF=$handoff TRIAL_CORNER=$corner TRIAL_MODE=$mode TRIAL_LIBS="$(corner_libs $corner)" \
            sta -no_init -exit "$root/tests/integration/flat.tcl" > "$work/flat_${mode}_$corner.log" 2>&1 || status=1
        grep '^integration:' "$work/flat_${mode}_$corner.log" || { tail -n 5 "$work/flat_${mode}_$corner.log"; status=1; }
    done
done

# The tabulated arcs against the block's own timing at the four corners of the range that the integration notes
# state, a driver from BUFx2_ASAP7_75t_L to BUFx8_ASAP7_75t_L at every input and a load from 5 to 30 fF at every
# output: the flat netlist gives the block's figures with that driver and load, and the top level from the abstracts
# must agree within the tolerance. The func and shift checks of one point run at once.
range_check() {
    local mode=$1 corner=$2 driver=$3 load=$4 log=$5 max=${6:-} min=${7:-}
    if [ -z "$max" ]; then
        TRIAL_HANDOFF=$handoff TRIAL_CORNER=$corner TRIAL_MODE=$mode TRIAL_LIBS="$(corner_libs $corner)" \
            TRIAL_DRIVER=$driver TRIAL_LOAD=$load TRIAL_FIGURES=$work/${log}_flat.txt \
            sta -no_init -exit "$root/tests/integration/flat.tcl" > "$work/${log}_flat.log" 2>&1 \
            || { tail -n 5 "$work/${log}_flat.log"; return 1; }
        max=$handoff/akialoa_tsu_${mode}_${corner}_max.lib
        min=$handoff/akialoa_tsu_${mode}_${corner}_min.lib
    fi
    TRIAL_DRIVER=$driver TRIAL_LOAD=$load TRIAL_BLOCK_FIGURES=${TRIAL_BLOCK_FIGURES:-$work/${log}_flat.txt} \
        top $mode $corner "$max" "$min" $log
}
for corner in SS FF; do
    for driver in BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L; do
        for load in 5 30; do
            sessions=""
            for mode in func shift; do
                range_check $mode $corner $driver $load range_${mode}_${corner}_${driver%%_*}_$load &
                sessions="$sessions $!"
            done
            for session in $sessions; do
                wait $session || status=1
            done
            for mode in func shift; do
                log=range_${mode}_${corner}_${driver%%_*}_$load
                grep '^integration:' "$work/$log.log" || { tail -n 5 "$work/$log.log"; status=1; }
            done
        done
    done
done

# Negative cases, each of which must fail: the SS abstracts without the setup arc of ingress_data[0] in func and of
# scan_in[0] in shift, the FF abstract read as SS, the range check at 60 fF, beyond the outputs' max_capacitance and
# the load table, and the SS func abstract with the clock-to-output table of egress_valid raised by 20 ps from
# 23.04 fF up, checked at 30 fF. The tables extrapolate to 60 fF within the tolerance, so that case fails on the
# limit alone.
remove_setup() {
    HANDOFF_IN=$1 HANDOFF_OUT=$2 HANDOFF_PIN=$3 tclsh /dev/stdin <<'EOF'
set channel [open $::env(HANDOFF_IN)]
set lines [split [read $channel] \n]
close $channel
set pin [lsearch -exact $lines "      pin (\"$::env(HANDOFF_PIN)\") \{"]
set type [lsearch -start [expr {max($pin, 0)}] -exact $lines "          timing_type : setup_rising;"]
set close [lsearch -start [expr {max($type, 0)}] -exact $lines "        \}"]
if {$pin < 0 || $type < 0 || $close < 0 || [lindex $lines [expr {$type - 2}]] ne "        timing () \{"} {
    error "no setup arc of $::env(HANDOFF_PIN) to remove"
}
set lines [lreplace $lines [expr {$type - 2}] $close]
set channel [open $::env(HANDOFF_OUT) w]
puts -nonewline $channel [join $lines \n]
close $channel
EOF
}
for side in max min; do
    remove_setup $handoff/akialoa_tsu_func_SS_$side.lib $work/broken_SS_$side.lib 'ingress_data[0]' \
        || { echo "integration: no abstract without the arc"; status=1; }
    remove_setup $handoff/akialoa_tsu_shift_SS_$side.lib $work/broken_shift_SS_$side.lib 'scan_in[0]' \
        || { echo "integration: no shift abstract without the arc"; status=1; }
done
negative() {
    local log=$1 cause=$2
    shift 2
    if "$@" $log; then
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
negative negative_arc "unconstrained top ports: .*tsu0_ingress_data\[0\]" top func SS "$work/broken_SS_max.lib" \
    "$work/broken_SS_min.lib"
negative negative_shift_arc "unconstrained top ports: .*tsu0_scan_in\[0\]" top shift SS \
    "$work/broken_shift_SS_max.lib" "$work/broken_shift_SS_min.lib"
negative negative_corner "integration: FAIL func at SS" top func SS "$handoff/akialoa_tsu_func_FF_max.lib" \
    "$handoff/akialoa_tsu_func_FF_min.lib"
negative negative_load "integration: SS: .* pins beyond the abstracts' limits" \
    range_check func SS BUFx8_ASAP7_75t_L 60
for side in max min; do
    HANDOFF_IN=$handoff/akialoa_tsu_func_SS_$side.lib HANDOFF_OUT=$work/raised_SS_$side.lib tclsh /dev/stdin <<'EOF' \
        || { echo "integration: no abstract with a raised table"; status=1; }
set channel [open $::env(HANDOFF_IN)]
set lines [split [read $channel] \n]
close $channel
set pin [lsearch -exact $lines "    pin (\"egress_valid\") \{"]
set table [lsearch -start [expr {max($pin, 0)}] -exact $lines "        cell_rise (delay_template) \{"]
if {$pin < 0 || $table < 0} {
    error "no clock-to-output table of egress_valid to raise"
}
set rows 0
for {set line [expr {$table + 1}]} {![string match "*\}" [lindex $lines $line]]} {incr line} {
    regexp {^(.*")([^"]*)(".*)$} [lindex $lines $line] -> head figures tail
    set figures [split $figures ,]
    set raised [lmap figure [lrange $figures end-1 end] {format " %.2f" [expr {$figure + 20}]}]
    lset lines $line "$head[join [concat [lrange $figures 0 end-2] $raised] ,]$tail"
    incr rows
}
if {!$rows} {
    error "the table of egress_valid has no rows"
}
set channel [open $::env(HANDOFF_OUT) w]
puts -nonewline $channel [join $lines \n]
close $channel
EOF
done
raised_check() {
    range_check func SS BUFx8_ASAP7_75t_L 30 $1 "$work/raised_SS_max.lib" "$work/raised_SS_min.lib"
}
TRIAL_BLOCK_FIGURES=$work/range_func_SS_BUFx8_30_flat.txt negative negative_table "egress_valid  *setup .*FAIL" \
    raised_check

if [ $status -ne 0 ]; then
    echo "integration: FAIL"
    exit 1
fi
echo "integration: PASS"
