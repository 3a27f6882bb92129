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
#
# Only the partitions have bands (BOUNDARY_BANDS). The top has no
# pin-to-cell bound, and with bands and seated port buffers its global route
# overflowed the channels around the engine (run L2).
if { $::env(BOUNDARY_BANDS) } {
  set banded [place_boundary_bands]
  foreach inst $banded {
    $inst setPlacementStatus FIRM
  }
  set reserved [reserve_bands]
  set uniform  [gpl::get_global_placement_uniform_density \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
  set density  [expr { max([place_density_with_lb_addon], $uniform + 0.02) }]
  utl::info FLW 964 [format "bands reserved, uniform density %.3f, target %.3f" $uniform $density]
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
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Each port buffer on the free site nearest its pin, held there by every
# legalization after (flow/common/pin_hold.tcl)
if { $::env(BOUNDARY_BANDS) } {
  buffer_bare_inputs
  seat_port_buffers 10
}

# Port and timing buffers from the placer join the supplies here, as the
# stock flow connects them only in its final report.
global_connect

source $::env(FLOW_DIR)/common/place_checks.tcl
