#!/usr/bin/env bash
# ==============================================================================
# check_reset_x.sh  Four-state reset simulation of the top's RTL in Icarus
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

source_rtl=$1
work=$2
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "RESET FAIL: $tool not found"; exit 1; }
done
ls "$source_rtl"/*.sv > /dev/null || { echo "RESET FAIL: no RTL in $source_rtl"; exit 1; }
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$source_rtl"/*.sv "$work/rtl/"

# ------------------------------------------------------------------------------
# Icarus workaround
# ------------------------------------------------------------------------------
# Icarus 13 refuses a conditional of two enum constants assigned to an enum
# variable ("This assignment requires an explicit cast"), which the standard
# allows. The copy casts the whole conditional to the variable's type.
decoder=$work/rtl/top_mgmt_decoder.sv
casts=$(grep -c -E 'state <= head_last \? STATE_[A-Z]+ : STATE_[A-Z]+;' "$decoder" || true)
sed -i -E "s/state <= (head_last \? STATE_[A-Z]+ : STATE_[A-Z]+);/state <= state_t'(\1);/" "$decoder"
echo "note: $casts enum conditionals in top_mgmt_decoder.sv cast to state_t for Icarus"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# The clock gate is the kit's own ICG model.
timeout 300 iverilog -g2012 -o "$work/reset.vvp" -s reset_x_tb \
  tests/own/reset_x_tb.sv "$work"/rtl/*.sv models/fakeregfile_128x64.v \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry:' "$work/compile.log" | tail -n 20; echo "RESET FAIL: compile"; exit 1; }
timeout 300 vvp -n "$work/reset.vvp" > "$work/reset.log" 2>&1 \
  || { tail -n 20 "$work/reset.log"; echo "RESET FAIL: simulation stopped"; exit 1; }
grep -E '^(FAIL|checked|RESET)' "$work/reset.log" || true

last=$(grep -E '^RESET (PASS|FAIL)' "$work/reset.log" | tail -n 1 || true)
[ -n "$last" ] || { echo "RESET FAIL: no verdict in $work/reset.log"; exit 1; }
[[ $last == "RESET PASS"* ]]
