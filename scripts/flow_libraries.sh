# ==============================================================================
# flow_libraries.sh  The cell libraries of each corner, as the flow lists them
# ==============================================================================
# Sourced by scripts/flat_timing.sh and scripts/view_probe/run.sh with
# $flow_home and $out set. Fills library_files[slow] and library_files[fast]
# from the lane partition's flow, register file included.
libraries() {
  make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$PWD/flow/lane_quad/config.mk" \
    PROJECT_ROOT="$PWD" WORK_HOME="$out/orfs" "print-$1" | sed -n "s/^$1: *//p"
}
declare -A library_files
library_files[slow]=$(libraries SLOW_LIB_FILES)
library_files[fast]=$(libraries FAST_LIB_FILES)
