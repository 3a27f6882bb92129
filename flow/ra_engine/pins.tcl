# ==============================================================================
# pins.tcl  Engine partition pin placement
# ==============================================================================

source $::env(FLOW_DIR)/common/pin_rows.tcl

# ------------------------------------------------------------------------------
# Quad bands on the west and east edges
# ------------------------------------------------------------------------------
# The engine stands 6 um higher than the quads at the top, so each band sits
# 6 um lower than the quad's own band and the nets run straight across. The
# near quad of each side takes M4 and the far quad, whose nets pass over its
# neighbour on M6, takes M6.
proc quad_band { quad } {
  set band {}
  foreach field {col_data col_class col_valid avail overflow block_lock am_lock lane_num writing} {
    set band [concat $band [port_bits q${quad}_${field}*]]
  }
  return $band
}

# The split matches the quad's own, 54 um of band below the read advance and
# 12 um above it.
foreach {edge quad layer} {west 1 M4  west 0 M6  east 2 M4  east 3 M6} {
  set band  [quad_band $quad]
  set split [expr { round([llength $band] * 54.0 / 66.0) }]
  place_pin_row $edge $layer 14.0 68.0 [lrange $band 0 [expr { $split - 1 }]]
  place_pin_row $edge $layer 68.0 70.0 [list q${quad}_rd_adv q${quad}_align_hold]
  place_pin_row $edge $layer 70.0 82.0 [lrange $band $split end]
}

# ------------------------------------------------------------------------------
# East edge: configuration and events
# ------------------------------------------------------------------------------
place_pin_row east M4 2.0 12.0 [concat [port_bits cfg_low*] [port_bits cfg_high*] \
                                 cfg_ready realign_cmd running ev_insert ev_delete \
                                 ev_realign [port_bits ev_overflow*]]

# ------------------------------------------------------------------------------
# North edge: host column
# ------------------------------------------------------------------------------
# Neighbouring host pins alternate between M5 and M3, and the ready input
# sits in the middle of the load enables that it drives. The row keeps its
# A0 span of x = 1 to 97 um in every revision, since the top's host ports
# stand straight above these pins. The wider B0 engine leaves its last 2 um
# on the north edge free.
set host  [port_bits host_col_data*]
set half  [expr { [llength $host] / 2 }]
set north [concat [lrange $host 0 [expr { $half - 1 }]] \
             host_col_valid host_col_ready host_col_am [lrange $host $half end]]
set even  {}
set odd   {}
foreach {first second} $north {
  lappend even $first
  if { $second != "" } {
    lappend odd $second
  }
}
set host_west 1.0
set host_east 97.0
set step      [expr { ($host_east - $host_west) / [llength $north] }]
place_pin_row north M5 $host_west $host_east $even
place_pin_row north M3 [expr { $host_west + $step }] [expr { $host_east + $step }] $odd

# ------------------------------------------------------------------------------
# South edge: clock, reset and test access
# ------------------------------------------------------------------------------
place_pin_row south M5 20.0 44.0 [concat test_mode scan_en [port_bits scan_in*]]
place_pin_row south M5 44.0 46.0 {core_clk core_rst_n}
place_pin_row south M5 46.0 70.0 [port_bits scan_out*]
