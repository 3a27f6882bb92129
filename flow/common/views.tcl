# ==============================================================================
# views.tcl  One corner's views of a routed partition, and its latency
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

# Slew limits on the pins (flow/common/view_transition.tcl)
source $::env(FLOW_DIR)/common/view_transition.tcl
limit_view_transition $::env(VIEW_DIR)/${design}_$corner.lib $::env(VIEW_INPUT_TRANSITION) $::env(VIEW_OUTPUT_TRANSITION)

if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
utl::info FLW 980 "$corner view of $design written to $::env(VIEW_DIR)."

# ------------------------------------------------------------------------------
# Boundary latency
# ------------------------------------------------------------------------------
# The top balances its taps on the core_clk latency of the registers at the
# pins, measured here at the view's own corner.
source $::env(FLOW_DIR)/common/boundary.tcl
sta::worst_slack_cmd max
set boundary [boundary_registers]

# Latest core_clk rise arrival (ps) at each register clock pin
proc arrivals { only } {
  set values {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set name [get_full_name $pin]
    set name [string range $name 0 [expr { [string last / $name] - 1 }]]
    if { $only && ![dict exists $::boundary $name] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path == "NULL" } {
      continue
    }
    lappend values [expr { [$path arrival] * 1e12 }]
  }
  return $values
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set stream [open $::env(VIEW_DIR)/${design}_$corner.latency w]
puts $stream [format "%-10s %8s %8s %8s %6s" group mean_ps min_ps max_ps count]
foreach {group only} {boundary 1 registers 0} {
  set values [arrivals $only]
  if { [llength $values] == 0 } {
    utl::error FLW 981 "$design has no $group register on core_clk."
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts $stream [format "%-10s %8.1f %8.1f %8.1f %6d" $group $mean \
                  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
close $stream
utl::info FLW 982 "$corner boundary latency of $design written to $::env(VIEW_DIR)."
