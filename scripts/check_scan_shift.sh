#!/usr/bin/env bash
# ==============================================================================
# check_scan_shift.sh  Shift simulation of a level's placed netlist
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
odb=$2
work=$3
edit=${4:-}
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || { echo "SCAN FAIL: $tool not found"; exit 1; }
done
[ -r "$odb" ] || { echo "SCAN FAIL: cannot read $odb"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist, harness and chain table
# ------------------------------------------------------------------------------
CHECK_LEVEL=$level CHECK_ODB=$odb CHECK_OUT=$work \
  timeout 300 openroad -exit -no_init -threads 4 scripts/check_scan_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; echo "SCAN FAIL: netlist not written from $odb"; exit 1; }
grep '^scan flops' "$work/netlist.log" || { echo "SCAN FAIL: no scan flops counted"; exit 1; }
grep '^partition bits' "$work/netlist.log" || true

# The kit's models exist in RVT only. The function is the same in every Vt.
sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$work/netlist.v" > "$work/netlist_rvt.v"
if [ -n "$edit" ]; then
  CHECK_NETLIST=$work/netlist_rvt.v python3 "$edit" || { echo "SCAN FAIL: netlist edit $edit failed"; exit 1; }
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# The kit's models have no delays, so once a clock tree is built a flop whose
# clock passes more buffers would take its neighbour's new output on the same
# edge. A 50 ps clock-to-output delay on every flop and latch stands in for
# the hold timing that the tree is built to.
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/sequential.v"
grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$work/sequential.v" \
  || { echo "SCAN FAIL: no clock-to-output delay set in the sequential models"; exit 1; }
timeout 300 iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
  tests/own/scan_shift_tb.sv "$work/harness.v" "$work/netlist_rvt.v" "$work/partitions.v" \
  models/fakeregfile_128x64.v \
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$work/sequential.v" $cells/empty.v > "$work/compile.log" 2>&1 \
  || { grep -v '^.*sorry: ifnone' "$work/compile.log" | tail -n 20; echo "SCAN FAIL: compile"; exit 1; }
timeout 300 vvp -n "$work/shift.vvp" +chains="$work/chains.txt" > "$work/shift.log" 2>&1 \
  || { tail -n 20 "$work/shift.log"; echo "SCAN FAIL: simulation stopped"; exit 1; }
grep -E '^(PASS|FAIL|SCAN)' "$work/shift.log" || true

last=$(grep -E '^SCAN (PASS|FAIL)' "$work/shift.log" | tail -n 1 || true)
[ -n "$last" ] || { echo "SCAN FAIL: no verdict in $work/shift.log"; exit 1; }
[[ $last == "SCAN PASS"* ]]
