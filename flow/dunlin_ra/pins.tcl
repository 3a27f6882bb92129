# ==============================================================================
# pins.tcl  Top-level pin placement
# ==============================================================================

source $::env(FLOW_DIR)/common/pin_rows.tcl

# The partition pin that a port's net reaches, or else the engine pin of the
# same name (host_col_valid is gated by the core reset on its way out).
proc partition_pin { bterm } {
  set net [$bterm getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        return $iterm
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "ra_engine" } {
      set iterm [$inst findITerm [$bterm getName]]
      if { $iterm != "NULL" } {
        return $iterm
      }
    }
  }
  utl::error FLW 962 "Port [$bterm getName] reaches no partition pin."
}

# Pins straight over or under the partition pins that they serve, on the
# same layer and track.
proc place_pins_at_partition { edge pattern } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set y     [expr { $edge == "north" ? [$die yMax] / double($dbu) : 0.0 }]
  foreach name [port_bits $pattern] {
    set iterm [partition_pin [$block findBTerm $name]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box   [$iterm getBBox]
    set x     [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# ------------------------------------------------------------------------------
# South edge: lane inputs under their quads
# ------------------------------------------------------------------------------
place_pins_at_partition south rx*_data*

# ------------------------------------------------------------------------------
# North edge: host column over the engine
# ------------------------------------------------------------------------------
place_pins_at_partition north host_col_*

# ------------------------------------------------------------------------------
# West edge: clocks, resets and test access
# ------------------------------------------------------------------------------
# Quad 0's scan pins face its own, which stand 8 to 18 um up the west edge.
set clocks {core_clk core_rst_n}
foreach quad {0 1 2 3} {
  lappend clocks rx${quad}_clk rx${quad}_rst_n
}
set scan_in  [port_bits scan_in*]
set scan_out [port_bits scan_out*]

place_pin_row west M4 1.0  7.0   $clocks
place_pin_row west M4 8.0  18.0  [concat {test_mode scan_en} [lrange $scan_in 0 7] [lrange $scan_out 0 7]]
place_pin_row west M4 20.0 118.0 [concat [lrange $scan_in 8 end] [lrange $scan_out 8 end]]

# ------------------------------------------------------------------------------
# East edge: management stream
# ------------------------------------------------------------------------------
place_pin_row east M4 30.0 110.0 [concat [port_bits mgmt_in*] [port_bits mgmt_out*]]
