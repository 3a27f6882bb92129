# ==============================================================================
# floorplan.tcl  Partitions, keep-out and top-level pins
# ==============================================================================

# The partitions are placed here rather than in the macro placement step,
# so that the pins can follow the partitions' own pins. The macro placer
# then finds every partition fixed.
source $::env(FLOW_DIR)/dunlin_ra/macros.tcl

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# Only the M8 and M9 power straps cross it.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set box   [lmap value $::env(KEEPOUT_AREA) { expr { round($value * $dbu) } }]

odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# Rows are cut at the keep-out, so that no tap, end cap or rail lands in it,
# and so is the first row wholly above it. The keep-out's edge (25 um) lies
# 0.11 um under that row: in run L4 a clock leaf's flops stood there, and the
# router reached one flop's pin only with an M3 shape 8 nm from the keep-out's
# M3 obstruction, the A0 top's only routing violation. A placement blockage
# over that row instead failed the placement's check on the end caps and taps
# that stood in it.
lassign $box left bottom right top
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
  set row_bottom [expr { min($row_bottom, [lindex [$row getOrigin] 1]) }]
}
set cut_top [expr { $row_bottom + \
                    (($top - $row_bottom + $row_height - 1) / $row_height + 1) * $row_height }]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [$row_box yMax] <= $bottom || [$row_box yMin] >= $cut_top ||
       [$row_box xMax] <= $left || [$row_box xMin] >= $right } {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set step   [$row getSpacing]
  lassign [$row getOrigin] x y
  set end         [expr { $x + [$row getSiteCount] * $step }]
  set east_x      [expr { $x + (($right - $x + $step - 1) / $step) * $step }]
  set west_sites  [expr { ($left - $x) / $step }]
  set east_sites  [expr { ($end - $east_x) / $step }]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
  }
}

source $::env(FLOW_DIR)/dunlin_ra/pins.tcl
