# ==============================================================================
# global_place_post.tcl  Scan stitching and checks after global placement
# ==============================================================================

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Port and timing buffers from the placer join the supplies here, as the
# stock flow connects them only in its final report.
global_connect

source $::env(FLOW_DIR)/common/place_checks.tcl
