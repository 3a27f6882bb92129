# ==============================================================================
# global_place_post.tcl  Boundary bands, scan stitching and checks
# ==============================================================================

source $::env(FLOW_DIR)/common/boundary_band.tcl

# ------------------------------------------------------------------------------
# Boundary bands
# ------------------------------------------------------------------------------
# The port buffers go to their pins and the boundary registers into a band
# along their edge. The rest is then placed again from where it stands
# around them, held still, and kept out of the bands by blockages that go
# once it is placed. The placer fills a bin beside fixed cells up to its
# target density of the room left, so without them a band at half its area
# reached 80 to 90% of its rows in trial T8, against about 65% inside, and
# the engines' detailed routes did not converge (record T7 and T8).
set banded [place_boundary_bands]
foreach inst $banded {
  $inst setPlacementStatus FIRM
}
# At the top, whose bands hold only 35 registers, the placer's uniform
# density call ended the session without a message (GPL-0304), so the top
# sets BOUNDARY_BAND_RESERVE to 0 and is placed again without blockages.
set reserved {}
set density  [place_density_with_lb_addon]
if { $::env(BOUNDARY_BAND_RESERVE) } {
  set reserved [reserve_bands]
  set uniform [gpl::get_global_placement_uniform_density \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
  set density [expr { max($density, $uniform + 0.02) }]
  utl::info FLW 964 [format "bands reserved, uniform density %.3f, target %.3f" $uniform $density]
}
global_placement -skip_initial_place -timing_driven -routability_driven \
  -density $density \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach blockage $reserved {
  odb::dbBlockage_destroy $blockage
}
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
