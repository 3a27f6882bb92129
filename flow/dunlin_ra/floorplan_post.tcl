# ==============================================================================
# floorplan_post.tcl  Scan flops, and the top logic fenced into its column
# ==============================================================================

source $::env(FLOW_DIR)/common/scan_replace.tcl

# ------------------------------------------------------------------------------
# Top logic column
# ------------------------------------------------------------------------------
# Left free, the placer spreads the error counters and status registers into
# the channels beside the column. Every cell of the top's netlist is fenced
# into the column. Port, clock and repair buffers join no group and may stand
# in the channels and margins.
# The fence is snapped inward to whole sites and rows, since the legalizer
# refuses a cell that straddles a fence edge off the site grid.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [lindex [$block getRows] 0]
set site  [$row getSite]
lassign [$row getOrigin] origin_x origin_y
set site_width  [$site getWidth]
set site_height [$site getHeight]
set core        [$block getCoreArea]
lassign [lmap value $::env(COLUMN_AREA) { expr { round($value * $dbu) } }] x1 y1 x2 y2
set x1 [expr { $origin_x + int(ceil(double($x1 - $origin_x) / $site_width)) * $site_width }]
set x2 [expr { $origin_x + int(floor(double($x2 - $origin_x) / $site_width)) * $site_width }]
set y1 [expr { max($y1, [$core yMin]) }]
set y2 [expr { $origin_y + int(floor(double(min($y2, [$core yMax]) - $origin_y) / $site_height)) * $site_height }]

set region [odb::dbRegion_create $block top_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region top_column]

set fenced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![string match CORE* [$master getType]] } {
    continue
  }
  $group addInst $inst
  incr fenced
}
utl::info FLW 990 "$fenced top cells fenced into the column."
