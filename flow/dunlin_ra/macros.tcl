# ==============================================================================
# macros.tcl  Partitions in one row, quads 2 and 3 mirrored
# ==============================================================================

# Instances of a master, in instance name order
proc partition_instances { master_name count } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  if { [llength $names] != $count } {
    utl::error FLW 960 "Expected $count $master_name partitions, found [llength $names]."
  }
  return [lsort -dictionary $names]
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set names   [concat [partition_instances lane_quad 4] [partition_instances ra_engine 1]]
set corners [concat $::env(QUAD_PLACES) $::env(ENGINE_PLACE)]

# place_macro snaps each partition so that its pins lie on the top's tracks,
# the mirrored ones too.
foreach name $names {x y orient} $corners {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [[$block findInst $name] getBBox]
  utl::info FLW 961 [format "%-9s %-3s x %8.3f to %8.3f  y %8.3f to %8.3f" $name $orient \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
