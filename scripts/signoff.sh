#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Both revisions to GDS, then sign-off and the own checks
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

# SIGNOFF_RELEASE=1 makes the run a release: each level's figures are
# recorded, and then every check runs again with the release bars
# (build/signoff/release-NAME). A top records its figures without the decks,
# which its release run then reads. The partitions' release runs follow one
# another, on fewer cores, once the tops have recorded: a sign-off run of a
# top holds up to 11 GB, and with all five release runs and the own checks
# side by side the machine ran out of memory (record R4).
release=${SIGNOFF_RELEASE:-0}

logs=build/signoff-steps
source scripts/steps.sh

# ------------------------------------------------------------------------------
# Markers between jobs
# ------------------------------------------------------------------------------
# A partition's job leaves a marker once its views are written, or a failure
# marker when its layout failed, and another once its sign-off has ended,
# whatever the result. The markers live in the steps' folder, which every run
# starts empty.
mark() {
  touch "$logs/$1"
}

# Wait for markers; false as soon as a partition whose views are awaited
# has failed its layout
await() {
  local marker
  for marker in "$@"; do
    until [ -e "$logs/$marker" ]; do
      [[ $marker == *.views && -e "$logs/${marker%%.*}.failed" ]] && return 1
      sleep 60
    done
  done
}

# A top whose partition views are missing fails without being built
blocked() {
  echo "FAIL $1 (0 s), a partition's layout failed, so its views are missing"
}


# A top's sign-off: one whole run that records its figures, or in a release
# the figures without the decks and then the release run
top_signoff() {
  if [ "$release" = 1 ]; then
    step record-$1 make record-$1
    local recorded=$?
    mark $1.recorded
    [ $recorded -eq 0 ] && step release-$1 make release-$1
  else
    step signoff-$1 make signoff-$1
  fi
}

# ------------------------------------------------------------------------------
# Partitions of both revisions to their final views, side by side
# ------------------------------------------------------------------------------
( step layout-lane_quad make eco-lane_quad final-lane_quad views-lane_quad picture-routed-lane_quad \
    && mark lane_quad.views || mark lane_quad.failed
  step signoff-lane_quad make signoff-lane_quad
  mark lane_quad.signoff ) > "$logs/lane_quad.summary" &
( step layout-ra_engine make eco-ra_engine final-ra_engine views-ra_engine picture-routed-ra_engine \
    && mark ra_engine.views || mark ra_engine.failed
  step signoff-ra_engine make signoff-ra_engine
  mark ra_engine.signoff ) > "$logs/ra_engine.summary" &
( step layout-ra_engine_b0 make b0-eco-ra_engine b0-final-ra_engine b0-views-ra_engine \
      b0-picture-routed-ra_engine \
    && mark ra_engine_b0.views || mark ra_engine_b0.failed
  step signoff-ra_engine_b0 make b0-signoff-ra_engine
  mark ra_engine_b0.signoff ) > "$logs/ra_engine_b0.summary" &

# ------------------------------------------------------------------------------
# Each top on its partitions' views, its sign-off after theirs
# ------------------------------------------------------------------------------
# A top's sign-off counts each partition at its own run's power and reads its
# verdict, so it starts only once those runs have ended.
( if await lane_quad.views ra_engine.views; then
    step layout-dunlin_ra make eco-dunlin_ra final-dunlin_ra picture-routed-dunlin_ra
  else
    blocked layout-dunlin_ra
  fi
  mark dunlin_ra.layout
  await lane_quad.signoff ra_engine.signoff
  top_signoff dunlin_ra ) > "$logs/dunlin_ra.summary" &
( if await lane_quad.views ra_engine_b0.views; then
    step layout-dunlin_ra_b0 make b0-eco-dunlin_ra b0-final-dunlin_ra b0-picture-routed-dunlin_ra
  else
    blocked layout-dunlin_ra_b0
  fi
  mark dunlin_ra_b0.layout
  await lane_quad.signoff ra_engine_b0.signoff
  top_signoff dunlin_ra_b0 ) > "$logs/dunlin_ra_b0.summary" &

# The partitions' release runs, one at a time, once both tops have recorded
if [ "$release" = 1 ]; then
  ( await dunlin_ra.recorded dunlin_ra_b0.recorded
    for partition in lane_quad ra_engine ra_engine_b0; do
      step release-$partition make release-$partition SIGNOFF_CORES=3
    done ) > "$logs/releases.summary" &
fi

# The own checks read the layouts and the lane partition's power, so they run
# beside the tops' sign-off
await lane_quad.signoff ra_engine.signoff ra_engine_b0.signoff dunlin_ra.layout dunlin_ra_b0.layout

# ------------------------------------------------------------------------------
# Own checks on the final layouts, and their failing cases
# ------------------------------------------------------------------------------
# The floorplan targets are the specification's at placement, where the
# outlines were sized. Timing repair and hold buffers add to the final figure.
step check-targets make check-targets CHECK_STAGE=3_place
step check-targets-b0 make b0-check-targets-ra_engine b0-check-targets-dunlin_ra CHECK_STAGE=3_place
step own-checks make own-checks CHECK_STAGE=6_final
step own-checks-b0 make b0-own-checks CHECK_STAGE=6_final
step pin-cells-b0 make b0-check-pin-cells-ra_engine CHECK_STAGE=6_final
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

# ------------------------------------------------------------------------------
# Every level's sign-off
# ------------------------------------------------------------------------------
wait
for job in lane_quad ra_engine ra_engine_b0 dunlin_ra dunlin_ra_b0; do
  collect "$logs/$job.summary"
done
if [ "$release" = 1 ]; then
  collect "$logs/releases.summary"
fi

finish signoff
