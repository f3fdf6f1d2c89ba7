#!/bin/bash
# usage: tests/integration/run.sh [HANDOFF_DIR [WORK_DIR]]
# WORK_DIR can also come from INTEGRATION_WORK. It defaults to integration beside HANDOFF_DIR and is emptied first.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=${1:-$root/build/handoff}
[ -d "$handoff" ] || { echo "integration: no hand-off folder $handoff"; exit 1; }
handoff=$(realpath "$handoff")
work=$(realpath -m "${2:-${INTEGRATION_WORK:-$(dirname "$handoff")/integration}}")
platform=/opt/orfs/flow/platforms/asap7
corners="SS TT FF"
status=0

# The work folder is removed before the run, so it must neither hold the hand-off folder nor lie inside it.
case "$handoff/" in
    "$work"/*)
        echo "integration: the work folder $work holds the hand-off folder"
        exit 1 ;;
esac
case "$work/" in
    "$handoff"/*)
        echo "integration: the work folder $work lies inside the hand-off folder"
        exit 1 ;;
esac
views="akialoa_tsu.v akialoa_tsu_pins.txt akialoa_tsu_ports.txt func.sdc shift.sdc"
for corner in $corners; do
    views="$views akialoa_tsu_$corner.spef"
    for mode in func shift; do
        views="$views akialoa_tsu_${mode}_${corner}_max.lib akialoa_tsu_${mode}_${corner}_min.lib"
    done
done
for view in $views; do
    [ -s "$handoff/$view" ] || { echo "integration: no $view in $handoff"; exit 1; }
done

# The speed grade is that of the hand-off's func constraints, which the top level takes on.
period=$(sed -n 's/^set core_period \([0-9.]*\)$/\1/p' "$handoff/func.sdc")
[ $(echo "$period" | wc -w) -eq 1 ] || { echo "integration: no single core_period in $handoff/func.sdc"; exit 1; }
echo "integration: views of the $(awk -v period=$period 'BEGIN {printf "%.1f", 1000 / period}') GHz grade," \
    "clk_core at $period ps"
rm -rf "$work"
mkdir -p "$work"

# Timer sessions run in the background, at most four at once on one thread each, and a session that fails fails the
# trial. Their results are read from the logs once all have ended, in a fixed order.
sessions=0
session() {
    if [ $sessions -ge 4 ]; then
        wait -n || status=1
        sessions=$((sessions - 1))
    fi
    "$@" &
    sessions=$((sessions + 1))
}
settle() {
    while [ $sessions -gt 0 ]; do
        wait -n || status=1
        sessions=$((sessions - 1))
    done
}
result() {
    grep '^integration:' "$work/$1.log" || { tail -n 5 "$work/$1.log"; status=1; }
}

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
        sta -no_init -threads 1 -exit "$root/tests/integration/top.tcl" > "$work/$log.log" 2>&1
}

# four abstracts in one top level, in each mode
nominal_log() {
    if [ $1 = shift ]; then echo shift_$2; else echo top_$2; fi
}
for corner in $corners; do
    for mode in func shift; do
        session top $mode $corner "$handoff/akialoa_tsu_${mode}_${corner}_max.lib" \
            "$handoff/akialoa_tsu_${mode}_${corner}_min.lib" $(nominal_log $mode $corner)
    done
done

# the hand-off constraints on the hand-off netlist and parasitics
flat() {
    TRIAL_HANDOFF=$handoff TRIAL_CORNER=$2 TRIAL_MODE=$1 TRIAL_LIBS="$(corner_libs $2)" \
        sta -no_init -threads 1 -exit "$root/tests/integration/flat.tcl" > "$work/flat_$1_$2.log" 2>&1
}
for corner in $corners; do
    for mode in func shift; do
        session flat $mode $corner
    done
done

# The tabulated arcs against the block's own timing at the four corners of the range that the integration notes
# state, a driver from BUFx2_ASAP7_75t_L to BUFx8_ASAP7_75t_L at every input and a load from 5 to 30 fF at every
# output: the flat netlist gives the block's figures with that driver and load, and the top level from the abstracts
# must agree within the tolerance.
range_check() {
    local mode=$1 corner=$2 driver=$3 load=$4 log=$5 max=${6:-} min=${7:-}
    if [ -z "$max" ]; then
        TRIAL_HANDOFF=$handoff TRIAL_CORNER=$corner TRIAL_MODE=$mode TRIAL_LIBS="$(corner_libs $corner)" \
            TRIAL_DRIVER=$driver TRIAL_LOAD=$load TRIAL_FIGURES=$work/${log}_flat.txt \
            sta -no_init -threads 1 -exit "$root/tests/integration/flat.tcl" > "$work/${log}_flat.log" 2>&1 \
            || { tail -n 5 "$work/${log}_flat.log"; return 1; }
        max=$handoff/akialoa_tsu_${mode}_${corner}_max.lib
        min=$handoff/akialoa_tsu_${mode}_${corner}_min.lib
    fi
    TRIAL_DRIVER=$driver TRIAL_LOAD=$load TRIAL_BLOCK_FIGURES=${TRIAL_BLOCK_FIGURES:-$work/${log}_flat.txt} \
        top $mode $corner "$max" "$min" $log
}
drivers="BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L"
loads="5 30"
for corner in $corners; do
    for driver in $drivers; do
        for load in $loads; do
            for mode in func shift; do
                session range_check $mode $corner $driver $load range_${mode}_${corner}_${driver%%_*}_$load
            done
        done
    done
done
settle

for corner in $corners; do
    for mode in func shift; do
        result $(nominal_log $mode $corner)
    done
done
for corner in $corners; do
    for mode in func shift; do
        result flat_${mode}_$corner
    done
done
for corner in $corners; do
    for driver in $drivers; do
        for load in $loads; do
            for mode in func shift; do
                result range_${mode}_${corner}_${driver%%_*}_$load
            done
        done
    done
done

# Negative cases, each of which must fail: the SS abstracts without the setup arc of ingress_data[0] in func and of
# scan_in[0] in shift, the FF abstract read as SS, the SS abstract read as TT, the SS func abstract in a top level at
# the other grade's clk_core period, the range check at 60 fF, beyond the outputs' max_capacitance and the load table,
# and the SS func abstract with the clock-to-output table of egress_valid raised by 20 ps from 23.04 fF up, checked
# at 30 fF. The tables extrapolate to 60 fF within the tolerance, so that case fails on the limit alone.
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
negative negative_typical "integration: FAIL func at TT" top func TT "$handoff/akialoa_tsu_func_SS_max.lib" \
    "$handoff/akialoa_tsu_func_SS_min.lib"
other_period=$(awk -v period=$period 'BEGIN {print (period == 1000 ? 833.3 : 1000)}')
TRIAL_PERIOD=$other_period negative negative_grade "integration: FAIL func at SS, clk_core at $other_period ps" \
    top func SS "$handoff/akialoa_tsu_func_SS_max.lib" "$handoff/akialoa_tsu_func_SS_min.lib"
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
echo "integration: PASS, clk_core at $period ps"
