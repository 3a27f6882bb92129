# ==============================================================================
# eco.tcl  Threshold-voltage swaps for the last timing and slew misses
# ==============================================================================

# The ASAP7 cells of one function and size share one footprint and pin
# layout in every Vt flavor, so a swap needs no new placement or routing,
# only a new GDS. Hold misses take a slower flavor on the data path and setup
# misses a faster one. A full detailed route after inserting buffers took as
# long as the route stage, and ran into the existing wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 2_floorplan.sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Constraints with the tree built, so that port delays count from the
# registers' mean clock arrival as in sign-off. They are read once the
# extracted parasitics are in, as in sign-off: read before them, the
# reference register was chosen on the tree without its wires, and in the
# B0 engine of run R2 it was clocked 15.5 ps after sign-off's reference at
# SS, so the swaps chased a setup miss of -19.2 ps at the host ready input
# where sign-off reads -3.7 ps and left an input hold miss at FF unseen.
set ::clock_tree_built 1
source $::env(CHECK_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_report { label } {
  utl::info FLW 970 "$label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}
eco_report "Routed database"

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
# Flavors from fast to slow
set flavors {SL L R}

# The same cell one flavor slower (step 1) or faster (step -1), or ""
proc flavor_of { master_name step } {
  global flavors
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavor] } {
    return ""
  }
  set index [expr { [lsearch -exact $flavors $flavor] + $step }]
  if { $index < 0 || $index >= [llength $flavors] } {
    return ""
  }
  set name $stem[lindex $flavors $index]
  if { [llength [get_lib_cells -quiet */$name]] == 0 } {
    return ""
  }
  return $name
}

# Worst slack (ps) at an instance's pins, of the given kind. A register's
# data input counts too: a slower flavor lengthens its own setup time, so a
# hold swap of a launching register is also a setup change at its D pin (in
# the B0 engine of run R2, host_col_data[764] went from L to R for a hold
# path it launches and lost 6.5 ps of setup at its own input).
proc instance_slack { inst kind } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_$kind]
    if { $slack != "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Cells on a path's data part, from the endpoint back, the launching register
# included, so that a register-to-register scan hop can be slowed. The clock
# network and the capturing register are left alone.
proc path_cells { path_end } {
  set cells {}
  foreach pin [lrange [lreverse [[$path_end path] pins]] 1 end] {
    if { [sta::is_clock $pin] } {
      continue
    }
    set inst [$pin instance]
    if { $inst == "NULL" || [catch { sta::sta_to_db_inst $inst } cell] || $cell == "NULL" } {
      continue
    }
    if { [[$cell getMaster] isBlock] } {
      continue
    }
    if { [lsearch -exact $cells [$cell getName]] < 0 } {
      lappend cells [$cell getName]
    }
  }
  return $cells
}

# One swap per failing path and round. A hold fix needs setup slack at the
# cell, and a setup fix hold slack, each at least the guard. The paths are
# read before any swap, since a swap invalidates them.
proc swap_round { kind margin guard } {
  set other [expr { $kind == "min" ? "max" : "min" }]
  set step  [expr { $kind == "min" ? 1 : -1 }]
  set paths {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend paths [path_cells $path_end]
  }
  set swapped {}
  foreach cells $paths {
    foreach name $cells {
      if { [lsearch -exact $swapped $name] >= 0 } {
        break
      }
      set master_name [[[ord::get_db_block] findInst $name] getMaster]
      set master_name [$master_name getName]
      set target [flavor_of $master_name $step]
      if { $target == "" || [instance_slack [get_cells $name] $other] < $guard } {
        continue
      }
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $target]
      utl::info FLW 971 "$name: $master_name to $target ($kind)."
      puts $::swap_list [list $name $target]
      lappend swapped $name
      break
    }
  }
  return [llength $swapped]
}

# Extraction orders each net's wires in the database, which the GDS no longer
# matched (lvs gds/wires, min-area markers), so the swaps are written to a
# list that a second session applies to the routed database as read.
set swap_list [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
# Requirement 9 allows at most 28% of the logic cells in SLVT. Synthesis maps
# with every flavor, and the lane partition of run L3 came out at 28.6%. The
# SLVT cells with the most setup slack go to LVT until the share is 26%, each
# with at least 100 ps at every pin. Clock cells and cells without a timed
# path are left alone. The timing rounds below follow.
set slvt_target 26.0
set slvt_guard  100.0
set logic_total 0
set slvt_cells  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavor] } {
    continue
  }
  incr logic_total
  if { $flavor == "SL" } {
    lappend slvt_cells $inst
  }
}
set excess [expr { [llength $slvt_cells] - int(floor($logic_total * $slvt_target / 100.0)) }]
set recovered 0
if { $excess > 0 } {
  set ranked {}
  foreach inst $slvt_cells {
    set cell [get_cells [$inst getName]]
    if { [lsearch -exact [lmap pin [get_pins -of_objects $cell] { sta::is_clock $pin }] 1] >= 0 } {
      continue
    }
    set slack [instance_slack $cell max]
    if { $slack >= $slvt_guard && $slack < 1e9 } {
      lappend ranked [list $slack $inst]
    }
  }
  foreach pair [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { $excess - 1 }]] {
    set inst   [lindex $pair 1]
    set target [flavor_of [[$inst getMaster] getName] 1]
    if { $target == "" } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts $swap_list [list [$inst getName] $target]
    incr recovered
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
utl::info FLW 942 [format "SLVT %d of %d logic cells, %d moved to LVT (target %.0f%%)." \
  [llength $slvt_cells] $logic_total $recovered $slvt_target]
eco_report "After the SLVT recovery"
foreach {kind margin guard} [list min $::env(HOLD_SLACK_MARGIN) 40 \
                                  max $::env(SETUP_SLACK_MARGIN) 20 \
                                  min $::env(HOLD_SLACK_MARGIN) 40] {
  for {set round 1} {$round <= 10} {incr round} {
    set swaps [swap_round $kind $margin $guard]
    utl::info FLW 972 "$kind round $round: $swaps swaps."

    # The wires are unchanged, but the swaps leave the annotation stale.
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    if { $swaps == 0 } {
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------
# Repair sizes and buffers on estimated wires, and a routed net can come out
# slower at its loads than estimated. The driver of each signal net with a
# load pin within ECO_SLEW_SWAP percent of the slew limit at the slow corner
# (macro pins aside) takes a faster flavor, where every pin of the driver keeps at least 20 ps
# of hold slack, in up to two rounds. A net that a port, a macro or a
# partition drives, or whose driver is of the fastest flavor, is reported
# and left. Clock nets are left to the tree.
if { ![info exists ::env(ECO_SLEW_SWAP)] } {
  utl::error FLW 975 "ECO_SLEW_SWAP is not set."
}
set slew_limit  [sta::max_slew_check_limit]
set slew_target [expr { $slew_limit * (1.0 - $::env(ECO_SLEW_SWAP) / 100.0) }]

# Signal nets with a load pin over the target: {net pin slew}
proc slow_nets { target } {
  set found {}
  set seen [dict create]
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if { $db_net == "NULL" || [$db_net getSigType] != "SIGNAL" } {
      continue
    }
    # A net that crosses the hierarchy is listed once for each level.
    if { [dict exists $seen [$db_net getName]] } {
      continue
    }
    dict set seen [$db_net getName] 1
    set pins [get_pins -quiet -of_objects $net]
    if { [lsearch -exact [lmap pin $pins { sta::is_clock $pin }] 1] >= 0 } {
      continue
    }
    set worst 0
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      # Macro pins are left out, as in eco_slew.tcl: the register file's
      # view gives them no limit.
      if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin $pin
      }
    }
    if { $worst > $target } {
      lappend found [list $db_net $worst_pin $worst]
    }
  }
  return $found
}

for {set round 1} {$round <= 2} {incr round} {
  set slow [slow_nets $slew_target]
  utl::info FLW 976 [format "slew round %d: %d nets over %.1f ps at a load." $round [llength $slow] $slew_target]
  set swaps 0
  foreach entry $slow {
    lassign $entry db_net pin slew
    set driver [$db_net getFirstOutput]
    set label [format "%s: %.1f ps at %s" [$db_net getName] $slew [get_full_name $pin]]
    if { $driver == "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      utl::warn FLW 977 "$label, driven by a port or a macro; left."
      continue
    }
    set inst   [$driver getInst]
    set target [flavor_of [[$inst getMaster] getName] -1]
    if { $target == "" } {
      utl::warn FLW 978 "$label, [$inst getName] has no faster flavor; left."
      continue
    }
    set hold [instance_slack [get_cells [$inst getName]] min]
    if { $hold < 20 } {
      utl::warn FLW 979 [format "%s, %s keeps %.1f ps of hold slack; left." $label [$inst getName] $hold]
      continue
    }
    utl::info FLW 971 "$label: [$inst getName] [[$inst getMaster] getName] to $target (slew)."
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts $swap_list [list [$inst getName] $target]
    incr swaps
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if { $swaps == 0 } {
    break
  }
}
utl::info FLW 976 [format "%d nets over %.1f ps at a load after the slew swaps." \
                     [llength [slow_nets $slew_target]] $slew_target]

close $swap_list
eco_report "After the swaps"
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
