# ==============================================================================
# final_report_post.tcl  Routed slack with parasitics read at each corner
# ==============================================================================

# The stock report reads the extracted parasitics once, which leaves the fast
# corner's hold a few ps off. They are read again for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_DIR)/common/stage_report.tcl
