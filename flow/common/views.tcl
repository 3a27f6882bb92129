# ==============================================================================
# views.tcl  One corner's Liberty view, and the LEF, of a routed partition
# ==============================================================================

# Only the corner in VIEW_CORNER is loaded. With several corners in one
# session, every view takes the slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints with the tree built and the clock ports undriven, since the model
# would otherwise add the driver's delay to every arc. The parasitics are read
# again after set_load, which is otherwise timed wrongly in this session.
set ::env(CLOCK_PORTS_UNDRIVEN) 1
set ::clock_tree_built 1
source $::env(CHECK_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set design $::env(DESIGN_NAME)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
utl::info FLW 980 "$corner view of $design written to $::env(VIEW_DIR)."
