#!/usr/bin/env bash
# ==============================================================================
# run.sh  The partitions' views against the flat design, both revisions
# ==============================================================================
# For each revision at SS and FF, two sta sessions read every partition pin:
# one as the top's sign-off sees the design (top.tcl: the top's final netlist
# and parasitics on the partitions' views), one on the flat design as the own
# flat timing builds it (the reading part of scripts/flat_timing.tcl, then
# flat.tcl). compare.py tabulates the gaps into OUT/summary.txt. A probe, not
# a check: it fails only when a reading cannot be made.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=$(realpath -m "${BUILD:-build}")
out=$(realpath -m "${PROBE_OUT_DIR:-$build/view_probe}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
: > "$out/summary.txt"
failed=0

fail() {
  echo "PROBE FAIL $*" | tee -a "$out/summary.txt"
  failed=$((failed + 1))
}

command -v sta > /dev/null || { fail "sta not found"; exit 1; }

# Libraries as the lane partition's flow lists them, register file included
source scripts/flow_libraries.sh

# The reading part of the flat timing: everything ahead of its timing section
head=$out/flat_probe.tcl
awk '/^# Timing$/ { exit } { print }' scripts/flat_timing.tcl > "$head"
grep -q "read_partition_constraints" "$head" && grep -q "set_propagated_clock" "$head" \
  || { fail "the reading part of scripts/flat_timing.tcl was not found"; exit 1; }
cat scripts/view_probe/flat.tcl >> "$head"

results() {
  echo "$build/$1/results/asap7/$1/$2"
}

for revision in A0 B0; do
  if [ $revision = A0 ]; then
    variant=base
    engine_views=$build/ra_engine/final
  else
    variant=b0
    engine_views=$build/ra_engine/final_b0
  fi
  top=$(results dunlin_ra $variant)
  engine=$(results ra_engine $variant)
  quad=$(results lane_quad base)
  for file in "$top/6_final.v" "$top/6_final.spef" "$engine/6_final.v" "$engine/6_final.spef" \
              "$quad/6_final.v" "$quad/6_final.spef"; do
    [ -r "$file" ] || fail "$revision: $file missing"
  done

  for corner in slow fast; do
    pids=()
    view=$([ $corner = slow ] && echo SS || echo FF)
    views="$build/lane_quad/final/lane_quad_$view.lib $engine_views/ra_engine_$view.lib"
    for file in $views; do
      [ -r "$file" ] || fail "$revision: $file missing"
    done
    stem=$out/${revision}_$corner
    PROBE_LIBS="${library_files[$corner]}" PROBE_VIEWS="$views" PROBE_TOP="$top" \
      PROBE_CONSTRAINTS="$PWD/constraints" PROBE_OUT="$stem.top.txt" \
      timeout 1800 sta -no_init -no_splash -threads 2 -exit scripts/view_probe/top.tcl \
      > "$stem.top.log" 2>&1 &
    pids+=($!)
    mkdir -p "$stem.flat"
    FLAT_MODE=func FLAT_CORNER=$corner FLAT_CONSTRAINTS="$PWD/constraints" FLAT_WORK="$stem.flat" \
      FLAT_LIBS="${library_files[$corner]}" FLAT_RESULTS_dunlin_ra="$top" \
      FLAT_RESULTS_lane_quad="$quad" FLAT_RESULTS_ra_engine="$engine" PROBE_OUT="$stem.flat.txt" \
      timeout 1800 sta -no_init -no_splash -threads 2 -exit "$head" > "$stem.flat.log" 2>&1 &
    pids+=($!)
    for pid in "${pids[@]}"; do
      wait "$pid" || fail "$revision $corner: an sta session ended with an error (logs in $out)"
    done
  done

  for corner in slow fast; do
    stem=$out/${revision}_$corner
    grep -q "^PROBE DONE top" "$stem.top.log" || fail "$revision $corner: the top's reading did not finish"
    grep -q "^PROBE DONE flat" "$stem.flat.log" || fail "$revision $corner: the flat reading did not finish"
    grep -E "^(Error|CHECK FAIL)" "$stem.top.log" "$stem.flat.log" | head -5 | while IFS= read -r line; do
      echo "PROBE NOTE $line" >> "$out/summary.txt"
    done
    python3 scripts/view_probe/compare.py "$stem.top.txt" "$stem.flat.txt" "$revision $corner" \
      >> "$out/summary.txt" 2>&1 || fail "$revision $corner: no comparison"
  done
done

cat "$out/summary.txt"
[ $failed -eq 0 ]
