# ==============================================================================
# global_place_post.tcl  Reset synchronizer and port buffers, then checks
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

# ------------------------------------------------------------------------------
# Port buffers at their pins
# ------------------------------------------------------------------------------
# Placed by wirelength, a port buffer sits by its partition pin, up to 400 um
# from its port: the first routed top drove scan_out[30] from beside quad 3
# with 1.3 ns of slew. Each goes to its pin here, so that repair_design
# buffers the long wire from a strong driver.
set core   [$block getCoreArea]
set margin [expr { 2 * $dbu }]
set moved  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![regexp {^(input|output)[0-9]+$} [$inst getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set pin_x [expr { min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set pin_y [expr { min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  $inst setLocation $pin_x $pin_y
  incr moved
}
utl::info FLW 987 "$moved port buffers moved to their pins."

source $::env(FLOW_DIR)/common/global_place_post.tcl
