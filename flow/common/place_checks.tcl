# ==============================================================================
# place_checks.tcl  Stop the flow on unsound constraints, macros or supplies
# ==============================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# The constraints are read again with every object query wrapped, because
# the database's copy of them has already dropped what matched nothing.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename $query ::checked_$query
  proc $query { args } [string map [list QUERY $query] {
    set objects [::checked_QUERY {*}$args]
    if { [llength $objects] == 0 } {
      lappend ::unmatched "QUERY $args"
    }
    return $objects
  }]
}
set read_failed [catch { source $::env(CHECK_SDC_FILE) } message]
foreach query $queries {
  rename $query ""
  rename ::checked_$query $query
}
if { $read_failed } {
  lappend failures "constraints unreadable: $message"
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
# Arguments: no input delay, no output delay, multiple clocks, no clock,
# unconstrained endpoints, loops, generated clocks.
foreach error [sta::check_timing_cmd 1 1 0 1 1 0 0] {
  set objects [lrange $error 1 end]
  lappend failures "timing check: [lindex $error 0] [lrange $objects 0 9]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro status: $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro outside the core: $name"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro off the manufacturing grid: $name"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend failures "macro orientation: $name is [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro overlap: $name and $other"
    }
  }
  lappend boxes $name $box
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Cells are not on rows yet, so the grid is traced to the pins and macros
# only. The detailed placement traces it to every cell.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend failures "supply pin off its net: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
    lappend failures "supply without pins: $net_name"
  } elseif { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend failures "supply grid: $net_name $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# Each kind of finding is listed with its first ten cases.
set shown [dict create]
foreach failure $failures {
  set kind [lindex [split $failure :] 0]
  dict incr shown $kind
  if { [dict get $shown $kind] <= 10 } {
    utl::warn FLW 930 $failure
  }
}
dict for {kind count} $shown {
  utl::warn FLW 933 "$count x $kind"
}
if { [llength $failures] > 0 } {
  utl::error FLW 931 "Placement checks failed: [llength $failures] findings."
}
utl::info FLW 932 "Placement checks passed."
