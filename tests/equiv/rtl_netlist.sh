#!/bin/bash
# usage: tests/equiv/rtl_netlist.sh [NETLIST [RTL_FOLDER]]
#
# Proves the synthesized netlist (the flow's 1_2_yosys.v by default) equal to the RTL (rtl/ by default), register by
# register. It stands in for the sign-off tool's rtl check, which compares the two from start states in which the
# RTL's duplicate registers may differ, and so reports differences that no reachable state has.
#
# What it proves: from any start state in which the RTL's registers agree with the netlist's (see the assumptions),
# one clock edge leads to the same next state of every matched register, the same clock at every register (net and
# edge), the same inputs at every macro, clock gate and clock mux cell, and the same output ports. By induction the
# two designs then behave alike for every input sequence.
#
# How: both designs are flattened to Yosys gate cells, the netlist through the ASAP7 Liberty functions read in place.
# Registers and blackboxes (the three SRAM macros, ICGx1_ASAP7_75t_L, the clock mux's AO22x2 and INVx1 SL cells) cut
# the logic, and their outputs are inputs shared by both designs. Registers are matched by name (synthesis' four
# widened shift arrays are renamed back). gen_miter.py writes one combinational miter with an output per compared
# point, and prove_miter.py proves every output constant 0 with ABC. A point that differs or stays undecided, and a
# step that crashes or times out, fail the run.
#
# Assumptions (printed with the result):
#   - An RTL register that the netlist lacks starts equal to the constant or netlist register that simulation found
#     for it. That it stays so is proved (points K), not that reset brings it there. The RTL's duplicates and its
#     registers without reset are such registers.
#   - RTL registers left free (neither matched nor tied) are unconstrained inputs, so their values cannot hide a
#     difference.
#   - An X in the RTL and an RTL net that nothing drives are free inputs, one per use, so the netlist must agree for
#     every value. In the netlist such a net reads 0.
#   - The RTL side's arithmetic is lowered with Yosys alumacc and techmap with the Kogge-Stone carry map, as synthesis
#     lowers it, because ABC decides the multipliers (Farrow, squarers, range tagger) only in that form. Those passes
#     are trusted, not proved.
#   - A blackbox of the same instance name and cell type is the same cell in both designs, and its function is not
#     looked at. Initial values, delays and glitches are not compared.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=$(realpath "${1:-build/flow/base/results/asap7/akialoa_tsu/base/1_2_yosys.v}")
rtl=$(realpath "${2:-rtl}")
processes=${PROCESSES:-3}
work=${RTL_PROOF_WORK:-$root/build/rtl_proof}
lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
start=$(date +%s)

fail() {
  echo "FAIL rtl_netlist: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work"
mkdir -p "$work"
sources=$(sed "s|^rtl/|$rtl/|" rtl/files.f | tr '\n' ' ')
for file in $sources; do
  [ -f "$file" ] || fail "no source $file"
done

# kit cells and macros as blackboxes
cat > "$work/boxes.ys" <<EOS
read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_liberty -lib $lib/fakeregfile_128x64.lib $lib/fakeram_256x64.lib $lib/fakeram7_256x32.lib
EOS

# rtl
cat > "$work/gold.ys" <<EOS
script $work/boxes.ys
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top akialoa_tsu $sources
hierarchy -check -top akialoa_tsu
proc
flatten -noscopeinfo
memory_collect
memory_map
alumacc
techmap -map +/techmap.v -map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
opt_clean
stat
write_json $work/gold.json
EOS

# netlist, with the functions of the LVT cells
cat > "$work/gate.ys" <<EOS
script $work/boxes.ys
read_liberty -overwrite -ignore_miss_func $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -overwrite -ignore_miss_func $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty -overwrite -ignore_miss_func $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty -overwrite -ignore_miss_func $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty -overwrite -ignore_miss_func $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_verilog $netlist
hierarchy -check -top akialoa_tsu
flatten -noscopeinfo
techmap
opt_clean
stat
write_json $work/gate.json
EOS

TMPDIR=/tmp timeout 900 yosys -q -l "$work/gold.log" -s "$work/gold.ys" > /dev/null 2>&1 &
gold=$!
TMPDIR=/tmp timeout 900 yosys -q -l "$work/gate.log" -s "$work/gate.ys" > /dev/null 2>&1 &
gate=$!
wait $gold || fail "reading the RTL (see $work/gold.log)"
wait $gate || fail "reading the netlist (see $work/gate.log)"

timeout 1200 python3 tests/equiv/gen_miter.py "$work/gold.json" "$work/gate.json" "$work" \
  || fail "building the miter"
status=0
timeout 3600 python3 tests/equiv/prove_miter.py "$work" "$processes" || status=$?

echo "note: the ties are listed in $work/report.txt, and reset is not shown to bring the RTL registers to them"
echo "note: RTL arithmetic lowered by Yosys alumacc and techmap as in synthesis, not proved; blackboxes not looked into"
echo "netlist $netlist, RTL $rtl, $(( $(date +%s) - start )) s, report $work/report.txt"
[ $status -eq 0 ] || exit 1
