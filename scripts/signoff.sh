#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Both revisions to GDS, then sign-off and the own checks
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

logs=build/signoff-steps
source scripts/steps.sh

# ------------------------------------------------------------------------------
# A0 partitions to their final views, side by side
# ------------------------------------------------------------------------------
for level in lane_quad ra_engine; do
  ( step layout-$level make eco-$level final-$level views-$level picture-routed-$level ) \
    > "$logs/layout-$level.summary" &
done
wait
for level in lane_quad ra_engine; do
  collect "$logs/layout-$level.summary"
done

# ------------------------------------------------------------------------------
# A0 top on the partitions' views, and the B0 engine beside it
# ------------------------------------------------------------------------------
( step layout-dunlin_ra make eco-dunlin_ra final-dunlin_ra picture-routed-dunlin_ra ) \
  > "$logs/layout-dunlin_ra.summary" &
( step layout-ra_engine_b0 make b0-eco-ra_engine b0-final-ra_engine b0-views-ra_engine ) \
  > "$logs/layout-ra_engine_b0.summary" &
wait
collect "$logs/layout-dunlin_ra.summary"
collect "$logs/layout-ra_engine_b0.summary"

# ------------------------------------------------------------------------------
# B0 top on the quads' views and the B0 engine's
# ------------------------------------------------------------------------------
step layout-dunlin_ra_b0 make b0-eco-dunlin_ra b0-final-dunlin_ra b0-picture-routed-dunlin_ra

# ------------------------------------------------------------------------------
# Sign-off command at every level, both modes
# ------------------------------------------------------------------------------
# One run after another, each partition's before the top that counts its
# power and reads its verdict.
for level in lane_quad ra_engine dunlin_ra; do
  step signoff-$level make signoff-$level
done
step signoff-ra_engine_b0 make b0-signoff-ra_engine
step signoff-dunlin_ra_b0 make b0-signoff-dunlin_ra

# ------------------------------------------------------------------------------
# Own checks on the final layouts, and their failing cases
# ------------------------------------------------------------------------------
# The floorplan targets are the specification's at placement, where the
# outlines were sized. Timing repair and hold buffers add to the final figure.
step check-targets make check-targets CHECK_STAGE=3_place
step check-targets-b0 make b0-check-targets-ra_engine b0-check-targets-dunlin_ra CHECK_STAGE=3_place
step own-checks make own-checks CHECK_STAGE=6_final
step memory-power make check-memory-power
step flat-timing make flat-timing
step flat-timing-b0 make b0-flat-timing
step pins-b0 make check-pins-b0
step check-targets-bad make check-targets-bad check-targets-top-bad CHECK_STAGE=3_place
step own-checks-bad make own-checks-bad CHECK_STAGE=6_final
step memory-power-bad make check-memory-power-bad
step flat-timing-bad make flat-timing-bad
step pins-b0-bad make check-pins-b0-bad

# ------------------------------------------------------------------------------
# Hand-off views of both revisions and the lane partition
# ------------------------------------------------------------------------------
step handoff make handoff

finish signoff
