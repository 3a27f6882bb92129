#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Continuous integration steps and their summary
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

logs=build/ci
source scripts/steps.sh

# ------------------------------------------------------------------------------
# Flow of the partitions, in the background
# ------------------------------------------------------------------------------
( step place-lane_quad make clean-synth-lane_quad place-lane_quad ) > "$logs/flow-lane_quad.summary" &
flow_quad=$!
( step place-ra_engine make clean-synth-ra_engine place-ra_engine ) > "$logs/flow-ra_engine.summary" &
flow_engine=$!

# ------------------------------------------------------------------------------
# Specification's limits, design, bench and coverage, then mutants
# ------------------------------------------------------------------------------
for level in dunlin_ra ra_engine lane_quad; do
  step bench-$level make bench-$level
done
for level in dunlin_ra ra_engine lane_quad; do
  step mutants-$level make mutants-$level
done
step prove-mutants make prove-mutants
step prove-mutants-bad make prove-mutants-bad

# ------------------------------------------------------------------------------
# Placed partitions: constraints, floorplan and scan targets
# ------------------------------------------------------------------------------
wait $flow_quad $flow_engine
for level in lane_quad ra_engine; do
  collect "$logs/flow-$level.summary"
done
for level in lane_quad ra_engine; do
  step early-$level make early-$level
  step check-targets-$level make check-targets-$level
done
step check-targets-bad make check-targets-bad

# ------------------------------------------------------------------------------
# Top synthesis on the partitions' placed views, and its constraints
# ------------------------------------------------------------------------------
step synth-dunlin_ra make abstracts synth-dunlin_ra
step early-dunlin_ra make early-dunlin_ra

finish ci
