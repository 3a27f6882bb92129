#!/usr/bin/env bash
# ==============================================================================
# check_latency.sh  Memory read to host port latency on the RTL
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
limit=${2:-9}

command -v verilator > /dev/null || { echo "LATENCY FAIL: verilator not found"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb --Mdir "$work/obj" -o latency \
  tb/ra_model_pkg.sv tests/own/latency_tb.sv rtl/*.sv models/fakeregfile_128x64.v tests/own/icg_model.v \
  > "$work/build.log" 2>&1 \
  || { grep -E '%Error' "$work/build.log" | head -n 20; echo "LATENCY FAIL: build"; exit 1; }
timeout 300 "$work/obj/latency" +limit="$limit" > "$work/latency.log" 2>&1 \
  || { tail -n 20 "$work/latency.log"; echo "LATENCY FAIL: simulation stopped"; exit 1; }
grep -v -E '^(- |$)' "$work/latency.log" || true

last=$(grep -E '^LATENCY (PASS|FAIL)' "$work/latency.log" | tail -n 1 || true)
[ -n "$last" ] || { echo "LATENCY FAIL: no verdict in $work/latency.log"; exit 1; }
[[ $last == "LATENCY PASS"* ]]
