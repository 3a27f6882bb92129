#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Every level to GDS, then sign-off and the own checks
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

logs=build/signoff-steps
source scripts/steps.sh

# ------------------------------------------------------------------------------
# Partitions to their final views, side by side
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
# Top on the partitions' final views
# ------------------------------------------------------------------------------
step layout-dunlin_ra make eco-dunlin_ra final-dunlin_ra picture-routed-dunlin_ra

# ------------------------------------------------------------------------------
# Sign-off command at every level, both modes
# ------------------------------------------------------------------------------
for level in lane_quad ra_engine dunlin_ra; do
  step signoff-$level make signoff-$level
done

# ------------------------------------------------------------------------------
# Own checks on the final layouts, and their failing cases
# ------------------------------------------------------------------------------
# The floorplan targets are the specification's at placement, where the
# outlines were sized. Timing repair and hold buffers add to the final figure.
step check-targets make check-targets CHECK_STAGE=3_place
step own-checks make own-checks CHECK_STAGE=6_final
step flat-timing make flat-timing
step check-targets-bad make check-targets-bad check-targets-top-bad CHECK_STAGE=3_place
step own-checks-bad make own-checks-bad CHECK_STAGE=6_final
step flat-timing-bad make flat-timing-bad

finish signoff
