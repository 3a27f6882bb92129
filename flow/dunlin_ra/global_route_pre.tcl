# ==============================================================================
# global_route_pre.tcl  core_clk taps balanced again on routed wires
# ==============================================================================

# Balanced on placement estimates, the top-logic registers came out 80 to
# 110 ps after the partitions at the slow corner once their tree was routed,
# and host_col_ready missed setup into the engine by 66 ps. The taps are
# balanced again on global-route parasitics.
global block dbu regions region_taps taps tap_nets insertion

source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/dunlin_ra/clock_taps.tcl

# Tracks beside the partitions' edges where a via would break M3 spacing
source $::env(FLOW_DIR)/dunlin_ra/edge_blockages.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Taps from the post-tree step
# ------------------------------------------------------------------------------
set region_taps [dict create]
foreach {region low high} $regions {
  set net [$block findNet core_clk_tap_$region]
  if { $net != "NULL" } {
    dict set region_taps $region $net
  }
}
set tap_nets $region_taps
set taps     [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set net [$block findNet core_clk_tap_[$inst getName]]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == $net } {
      dict set taps core_clk [$inst getName] [list [[$iterm getMTerm] getName]]
      dict set tap_nets [$inst getName] $net
    }
  }
}
read_insertion

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Each round routes the whole block, since the incremental router crashed in
# detailed placement once pad buffers had been added. The stage's own routing
# and repair follow on the balanced taps.
set_propagated_clock [all_clocks]
global_route
estimate_parasitics -global_routing
balance_taps route 3 24.0 {
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}
report_taps $::env(REPORTS_DIR)/5_clock_taps.rpt

# The stage's repair refuses global-route parasitics left from these rounds
# (EST-0104), so the estimate returns to placement before its own routing.
estimate_parasitics -placement
