#!/bin/bash
set -euo pipefail

work=$HANDOFF_ACTIVITY
models=$work/cells
scripts=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work"
mkdir -p "$models"

# kit cell models for both flavours, without their UDP tables, which only the cells of sequential_cells.sv use
for model in "$HANDOFF_KIT_MODELS"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_*.v "$scripts/sequential_cells.sv"; do
    test -f "$model" || { echo "handoff: no cell model $model"; exit 1; }
    for flavour in L SL; do
        awk '/^primitive /{skip = 1} !skip {print} /^endprimitive/{skip = 0}' "$model" \
            | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$models/${flavour}_$(basename "$model")"
    done
done

# Packages are kept out of the trace, because the scope of a package is a second top scope, which stops the timer's
# reader.
echo '`verilator_config' > "$work/trace.vlt"
for file in $HANDOFF_BENCH; do
    if grep -q '^package ' "$file"; then
        echo "tracing_off -file \"$file\"" >> "$work/trace.vlt"
    fi
done

# The bench's workload on the hand-off netlist, without cell delays. Most cell names begin with an underscore, which
# the trace leaves out unless told otherwise.
verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --x-initial unique --x-assign unique \
    --top-module activity_bench "$work/trace.vlt" --Mdir "$work/obj" -o bench --build-jobs "$HANDOFF_THREADS" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$HANDOFF_NETLIST" $HANDOFF_MACRO_MODELS "$models"/*.v "$models"/*.sv $HANDOFF_BENCH "$scripts/activity_bench.sv" \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; exit 1; }

# The bench takes the first period it is given, so the grade's period goes ahead of any other.
period_ns=$(awk -v period="$HANDOFF_PERIOD" 'BEGIN {printf "%g", period / 1000}')
"$work/obj/bench" +period_ns=$period_ns +verilator+rand+reset+2 +verilator+seed+1 +test=$HANDOFF_TEST \
    +saif="$HANDOFF_SAIF" > "$work/run.log" 2>&1 || { tail -n 20 "$work/run.log"; exit 1; }
grep -q '^BENCH PASS' "$work/run.log" \
    || { echo "handoff: the $HANDOFF_TEST run did not pass"; tail -n 20 "$work/run.log"; exit 1; }
summary=$(grep -h '^FIGURE\|^run ' "$work/run.log" | paste -sd ' ')

# The run's mean clk_core period, its SAIF duration over its core cycles, must be the grade's. The bench's 1 ps
# precision makes a period of 833.3 ps 834 ps.
duration=$(grep -m 1 '^(DURATION [0-9]*)$' "$HANDOFF_SAIF" | tr -dc 0-9)
grep -q '^(TIMESCALE 1ps)$' "$HANDOFF_SAIF" && [ -n "$duration" ] \
    || { echo "handoff: $HANDOFF_SAIF has no duration in ps"; exit 1; }
cycles=$(sed -n 's/^run [^:]*: \([0-9]*\) core cycles.*/\1/p' "$work/run.log")
[ -n "$cycles" ] || { echo "handoff: the $HANDOFF_TEST run gives no core cycle count"; exit 1; }
mean=$(awk -v duration="$duration" -v cycles="$cycles" 'BEGIN {printf "%.1f", duration / cycles}')
awk -v mean="$mean" -v period="$HANDOFF_PERIOD" 'BEGIN {exit !(mean > period - 2 && mean < period + 2)}' \
    || { echo "handoff: the $HANDOFF_TEST run has clk_core at $mean ps, the grade $HANDOFF_PERIOD ps"; exit 1; }
echo "handoff: activity of the $HANDOFF_TEST run in $(basename "$HANDOFF_SAIF"), +period_ns=$period_ns," \
    "clk_core at $mean ps over $duration ps, $summary"
