#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
design=${1:?usage: tests/scan/run.sh DATABASE_OR_NETLIST CHAIN_ORDER}
chains=${2:?usage: tests/scan/run.sh DATABASE_OR_NETLIST CHAIN_ORDER}
for file in "$design" "$chains"; do
    [ -f "$file" ] || { echo "FAIL scan_shift: no file $file"; exit 1; }
done
scratch=$(mktemp -d /tmp/scan_shift.XXXXXX)
trap 'rm -rf "$scratch"' EXIT

# netlist without the physical-only cells
if [[ $design == *.odb ]]; then
    SCAN_DB=$design SCAN_NETLIST=$scratch/netlist.v openroad -exit -no_init tests/scan/write_netlist.tcl \
        >"$scratch/netlist.log" 2>&1 || { tail -5 "$scratch/netlist.log"; echo "FAIL scan_shift: netlist not written"; exit 1; }
else
    cp "$design" "$scratch/netlist.v"
fi

# Cell models come from the Liberty functions of the typical LVT and SLVT views. The clock gate, which that leaves
# without a function, and the hub's cells take their models from sim/cells.sv.
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=""
for flavour in LVT SLVT; do
    for file in "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavour}_TT_nldm_*.lib*; do
        [[ $file == *.gz ]] && { zcat "$file" >"$scratch/$(basename "$file" .gz)"; file=$scratch/$(basename "$file" .gz); }
        reads+="read_liberty -ignore_miss_func $file; "
    done
done
own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' sim/cells.sv | tr '\n' ' ')
yosys -q -p "$reads delete $own; write_verilog -noattr $scratch/cells.v" >"$scratch/cells.log" 2>&1 \
    || { tail -5 "$scratch/cells.log"; echo "FAIL scan_shift: cell models not generated"; exit 1; }

# Clock gates that the flow sized up take the model of the RTL's clock gate under their own names.
for gate in $(grep -o 'ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*' "$scratch/netlist.v" | sort -u); do
    grep -q "^module $gate " sim/cells.sv && continue
    sed -n '/^module ICGx1_ASAP7_75t_L (/,/^endmodule/p' sim/cells.sv | sed "s/ICGx1_ASAP7_75t_L/$gate/" >>"$scratch/cells.v"
done

# chain lengths from the stitch order
lengths=$(awk '{count[$1]++} END {for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain]}' "$chains")

iverilog -g2012 -o "$scratch/shift" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$scratch/netlist.v" \
    "$scratch/cells.v" sim/cells.sv sim/fakeregfile_128x64.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv \
    >"$scratch/compile.log" 2>&1 || { tail -20 "$scratch/compile.log"; echo "FAIL scan_shift: compile"; exit 1; }
vvp -n "$scratch/shift" $lengths | tee "$scratch/run.log"
grep -qx "PASS scan_shift" "$scratch/run.log"
