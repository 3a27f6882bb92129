# ==============================================================================
# abstract.tcl  LEF and one-corner Liberty view of a partition
# ==============================================================================

# Only the corner in CORNERS is loaded. With several corners in one session
# the fast view takes the slow clock-to-output and hides hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# Without a driving cell on the clock ports, so that the model does not add
# the driver's delay to every arc.
set ::env(CLOCK_PORTS_UNDRIVEN) 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if { [string match "3_*" [file tail $::env(ABSTRACT_ODB)]] } {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set corner [lindex $::env(CORNERS) 0]
set stem   $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)

write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib

# The slew limits on the pins, as on the final views
source $::env(FLOW_DIR)/common/view_transition.tcl
limit_view_transition ${stem}_$corner.lib $::env(VIEW_INPUT_TRANSITION) $::env(VIEW_OUTPUT_TRANSITION)

# Before routing, a partition's own layers hold little more than its grid. A
# blockage over the whole die on each of them makes the view claim them all,
# so that the top routes only above.
if { $::env(ABSTRACT_LEF) } {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set top   [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if { $level >= 1 && $level <= $top } {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $stem.lef
}

utl::info FLW 950 "[file tail $::env(ABSTRACT_ODB)] gives the $corner view of $::env(DESIGN_NAME)."
