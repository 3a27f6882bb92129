# ==============================================================================
# pin_rows.tcl  Ordered pin rows along the die edges, on routing tracks
# ==============================================================================

# Port bits matching a pattern, in bit order
proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly between two edge coordinates (um), each on a track of
# its layer. Pins on the west and east edges take a horizontal layer, those
# on the south and north edges a vertical one.
proc place_pin_row { edge layer from to names } {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set count [llength $names]
  if { $count == 0 } {
    return
  }

  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if { $edge == "west" || $edge == "east" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch  [expr { [lindex $tracks 1] - $origin }]

  set step [expr { ($to - $from) / double($count) }]
  set previous -1
  set index 0
  foreach name $names {
    set target [expr { ($from + ($index + 0.5) * $step) * $dbu }]
    set track [expr { max(int(round(($target - $origin) / double($pitch))), $previous + 1) }]
    set previous $track
    set position [expr { ($origin + $track * $pitch) / double($dbu) }]

    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
