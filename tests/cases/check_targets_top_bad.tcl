# ==============================================================================
# check_targets_top_bad.tcl  Top with misplaced quad and cell, crossed scan paths
# ==============================================================================

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu { values } {
  return [lmap value $values { expr { round($value * $::dbu) } }]
}

proc swap_nets { first second } {
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

# ------------------------------------------------------------------------------
# Quad in the channel
# ------------------------------------------------------------------------------
# Quad 1 moves 4 um east, into the channel toward the engine.
set quad   [$block findInst u_quad1]
set status [$quad getPlacementStatus]
lassign [$quad getLocation] x y
$quad setPlacementStatus PLACED
$quad setLocation [expr { $x + 4 * $dbu }] $y
$quad setPlacementStatus $status

# ------------------------------------------------------------------------------
# Cell in the keep-out
# ------------------------------------------------------------------------------
# The first scan flop, by name, that stands in the column clear of the
# keep-out moves to the keep-out's middle. It stays in the column, so only
# the keep-out check sees it.
set config [file normalize [file join [file dirname [info script]] .. .. flow dunlin_ra config.mk]]
set handle [open $config]
set areas  {}
foreach line [split [read $handle] \n] {
  if { [regexp {^\s*export\s+(COLUMN_AREA|KEEPOUT_AREA)\s*=(.*)$} $line -> name value] } {
    dict set areas $name [string trim $value]
  }
}
close $handle
if { [dict size $areas] != 2 } {
  error "COLUMN_AREA or KEEPOUT_AREA missing from $config"
}

# The column reaches the die's north edge, BLOCK_HEIGHT in the flow settings,
# which differs between the revisions.
set die_height [expr { double([[$block getDieArea] yMax]) / $dbu }]
dict set areas COLUMN_AREA [string map [list {$(BLOCK_HEIGHT)} $die_height] [dict get $areas COLUMN_AREA]]
lassign [to_dbu [dict get $areas COLUMN_AREA]] column_west column_south column_east column_north
lassign [to_dbu [dict get $areas KEEPOUT_AREA]] keep_west keep_south keep_east keep_north
set flops {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [string match SDFH* [[$inst getMaster] getName]] &&
       [$box xMin] >= $column_west && [$box xMax] <= $column_east &&
       [$box yMin] >= $column_south && [$box yMax] <= $column_north &&
       ([$box xMin] >= $keep_east || [$box yMin] >= $keep_north) } {
    lappend flops [list [$inst getName] $inst]
  }
}
if { $flops == {} } {
  error "No scan flop in the column of $::env(BAD_SOURCE)"
}
set flop [lindex [lsort -dictionary -index 0 $flops] 0 1]
$flop setLocation [expr { ($keep_west + $keep_east) / 2 }] [expr { ($keep_south + $keep_north) / 2 }]

# ------------------------------------------------------------------------------
# Scan outputs swapped
# ------------------------------------------------------------------------------
# Quads 0 and 2 trade the nets on their scan_out[0] pins, which breaks top
# bits 0 and 16.
swap_nets [[$block findInst u_quad0] findITerm {scan_out[0]}] [[$block findInst u_quad2] findITerm {scan_out[0]}]

# ------------------------------------------------------------------------------
# Top chains crossed
# ------------------------------------------------------------------------------
# The first flops of chains 56 and 57 trade scan inputs, so that each chain
# runs on along the other one.
proc first_scan_input { port } {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for { } { [llength $queue] > 0 } { set queue [lrange $queue 1 end] } {
    foreach iterm [[lindex $queue 0] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
        return $iterm
      } elseif { [$iterm isInputSignal] && [regexp {^(BUF|HB)} $master] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "$port reaches no scan input"
}
swap_nets [first_scan_input {scan_in[56]}] [first_scan_input {scan_in[57]}]

puts "Moved u_quad1 4 um east and [$flop getName] into the keep-out."
puts "u_quad0 and u_quad2 swapped scan_out\[0\] nets. The first flops of chains 56 and 57 swapped scan inputs."

write_db $::env(BAD_ODB)
