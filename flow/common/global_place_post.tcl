# ==============================================================================
# global_place_post.tcl  Boundary bands, scan stitching and checks
# ==============================================================================

source $::env(FLOW_DIR)/common/boundary_band.tcl

# ------------------------------------------------------------------------------
# Boundary bands
# ------------------------------------------------------------------------------
# The port buffers go to their pins and the boundary registers into a band
# along their edge. The rest is then placed again from where it stands
# around them, held still.
set banded [place_boundary_bands]
foreach inst $banded {
  $inst setPlacementStatus FIRM
}
global_placement -skip_initial_place -timing_driven -routability_driven \
  -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach inst $banded {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/scan_stitch.tcl
buffer_bare_inputs

# Each port buffer on the free site nearest its pin, held there by every
# legalization after (flow/common/pin_hold.tcl)
seat_port_buffers 10

# Port and timing buffers from the placer join the supplies here, as the
# stock flow connects them only in its final report.
global_connect

source $::env(FLOW_DIR)/common/place_checks.tcl
