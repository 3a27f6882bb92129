# ==============================================================================
# route_check.tcl  Quick global route of the placed top
# ==============================================================================

# The partitions' views block their own layers, so the nets find their way
# over the quads on M6 and M7 and under the engine in the corridor. The
# database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 2_floorplan.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/route_check_congestion.rpt

# Slow-corner slack on global-route parasitics, over all paths and between
# the top's own registers. The partitions' views hold setup checks, so
# all_registers counts them too.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

set registers {}
foreach cell [all_registers -cells] {
  if { [get_property $cell ref_name] ni {lane_quad ra_engine} } {
    lappend registers $cell
  }
}
set paths [find_timing_paths -path_delay max -corner slow -from $registers -to $registers]
set slacks [lmap path $paths { get_property $path slack }]
utl::info FLW 970 [format "Top register to top register: %.1f ps." [tcl::mathfunc::min {*}$slacks]]
report_checks -path_delay max -corner slow -from $registers -to $registers \
  -fields {slew cap fanout} -digits 1
