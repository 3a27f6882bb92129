# ==============================================================================
# edge_blockages.tcl  M2 tracks beside the partitions' edges kept free of vias
# ==============================================================================

# Runs R2 and E4 ended the top's detailed route with M3 spacing violations
# between a top net and a quad's M3 obstruction, every one at the M2 track
# 27 nm under the quad's south edge: the M2 wire there keeps its spacing,
# but a VIA23 on it lands an M3 pad 13 nm from the quad, against 18 nm. The
# router did not clear them in 64 iterations, and a second route of the nets
# it named made them worse (E4, A0 top: 4 markers, then 7). Each M2 track
# outside a partition's south or north edge whose wire is legal but whose
# VIA23 pad is not gets a routing blockage over the partition's width, so
# the router leaves that track alone. The blockage is as wide as the wire and
# one track from its neighbours, so a wire on the next track keeps the M2
# spacing to it.
proc block_edge_tracks { } {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m2    [$tech findLayer M2]
  set m3    [$tech findLayer M3]
  set via   [$tech findVia VIA23]

  # Reach of the via's M3 pad above and below its center
  set pad_low  ""
  set pad_high ""
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] == $m3 } {
      set pad_low  [$box yMin]
      set pad_high [$box yMax]
    }
  }
  if { $pad_low eq "" } {
    utl::error FLW 981 "VIA23 has no M3 shape."
  }
  set half  [expr { [$m2 getWidth] / 2 }]
  set space2 [$m2 getSpacing]
  set space3 [$m3 getSpacing]
  set tracks [[$block findTrackGrid $m2] getGridY]

  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set south [$box yMin]
    set north [$box yMax]
    foreach y $tracks {
      set wire_legal [expr { $y + $half + $space2 <= $south || $y - $half - $space2 >= $north }]
      set via_close  [expr {
        ($y < $south && $y + $pad_high > $south - $space3) ||
        ($y > $north && $y + $pad_low  < $north + $space3) }]
      if { $wire_legal && $via_close } {
        odb::dbObstruction_create $block $m2 [$box xMin] [expr { $y - $half }] \
          [$box xMax] [expr { $y + $half }]
        incr count
        utl::info FLW 982 [format "M2 track at %.3f um beside %s blocked." \
          [expr { double($y) / [$block getDbUnitsPerMicron] }] [$inst getName]]
      }
    }
  }
  utl::info FLW 983 "$count M2 tracks beside the partitions' edges blocked."
}
block_edge_tracks
