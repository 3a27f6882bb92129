# ==============================================================================
# macros.tcl  Deskew memories in a row along the north edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Memories are found by master and taken in instance name order, which is
# lane order.
set by_name [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    dict set by_name [$inst getName] $inst
  }
}
set memories {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend memories [dict get $by_name $name]
}
if { [llength $memories] != 4 } {
  utl::error FLW 901 "Expected 4 fakeregfile_128x64 memories, found [llength $memories]."
}

# Every memory has a 5 um channel on its west (pin) edge for the write and
# read nets, which the row halo keeps free of cells. The row is flush with the
# top of the core, on a row boundary, so no short rows remain above it.
set channel [expr { round(5.0 * $dbu / $site_width) * $site_width }]
set width   [[[lindex $memories 0] getMaster] getWidth]
set height  [[[lindex $memories 0] getMaster] getHeight]
set y [expr { [$core yMin] + (([$core yMax] - $height - [$core yMin]) / $row_height) * $row_height }]

# The memory pins are M4 stubs on the west edge. Off the M4 tracks they can be
# reached only by vias up to M5 along one column, where the router finds no
# way out of the crowded edge (DRT-0255). The row therefore steps down to the
# first row boundary that puts every pin centre on an M4 track. The halo
# removes the rows left above it.
set layer  [[[ord::get_db] getTech] findLayer M4]
set tracks [[$block findTrackGrid $layer] getGridY]
set origin [lindex $tracks 0]
set pitch  [expr { [lindex $tracks 1] - $origin }]
set pin    [lindex [[lindex [[[lindex $memories 0] getMaster] getMTerms] 0] getMPins] 0]
set box    [lindex [$pin getGeometry] 0]
set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
while { ($y + $centre - $origin) % $pitch != 0 } {
  set y [expr { $y - $row_height }]
}
set x [expr { [$core xMin] + $channel }]

foreach memory $memories {
  $memory setOrient R0
  $memory setLocation $x $y
  $memory setPlacementStatus FIRM
  utl::info FLW 902 "[$memory getName] at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]"
  set x [expr { $x + $width + $channel }]
  set x [expr { [$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width }]
}
