# ==============================================================================
# detail_place_post.tcl  Setup repair on the legal placement
# ==============================================================================

# The stock flow repairs setup only after the clock tree. Setup is repaired
# here as well, so that placed timing shows what is left for later stages.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

detailed_placement
optimize_mirroring
if { [check_placement -verbose] > 0 } {
  utl::error FLW 941 "Detailed placement is not legal."
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
