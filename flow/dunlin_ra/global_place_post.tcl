# ==============================================================================
# global_place_post.tcl  Reset synchronizer into the column, then the checks
# ==============================================================================

# The placer pulls the core reset synchronizer to the core_rst_n pin on the
# west edge, 430 um from the management ports that its output gates. It is
# moved into the top logic column, where detailed placement legalizes it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [lmap value $::env(RESET_SYNC_PLACE) { expr { round($value * $dbu) } }] x y
foreach inst [$block getInsts] {
  if { [string match "u_core_reset_sync/*" [$inst getName]] } {
    $inst setLocation $x $y
  }
}

source $::env(FLOW_DIR)/common/global_place_post.tcl
