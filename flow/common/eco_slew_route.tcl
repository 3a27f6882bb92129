# ==============================================================================
# eco_slew_route.tcl  Detailed routing of an ECO's nets alone (slew or setup repair)
# ==============================================================================
# The detailed router of this version routes every regular net of a block
# again, however few lost their wires: on the routed A0 engine it began a
# full route (all nets in track assignment, 1.1 million violations at 40% of
# its first pass, 23 GB), which takes hours. So every other net is held: its
# wire is copied into special wiring of the same shapes and the net is marked
# special, which the router keeps as fixed metal. Only the nets that
# eco_slew.tcl listed stay regular and are routed, on its guides. Then the
# held nets lose the copies and become regular again, with their wires as
# they were. Without the repair's files the stage has nothing to do.

#
# The same routing serves the setup buffers of eco_setup.tcl: ECO_ROUTE_STEM
# names the files of the repair to route, 5_4_slew (the default) or
# 5_4_setup.
set stem    [expr { [info exists ::env(ECO_ROUTE_STEM)] ? $::env(ECO_ROUTE_STEM) : "5_4_slew" }]
set patched $::env(RESULTS_DIR)/${stem}_patched.odb
set guides  $::env(RESULTS_DIR)/$stem.guide
set listed  $::env(RESULTS_DIR)/${stem}_nets.txt
set kept    $::env(RESULTS_DIR)/${stem}_listed.guide
if { ![file exists $patched] } {
  utl::info FLW 950 "No repair to route ($stem)."
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design ${stem}_patched.odb 2_floorplan.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set stream [open $listed]
set routed [dict create]
foreach name [split [read $stream] \n] {
  if { $name != "" } {
    dict set routed $name 1
  }
}
close $stream

# ------------------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------------------
# Each net's guide lines as written by eco_slew.tcl ("x0 y0 x1 y1 layer")
set stream [open $guides]
set lines  [split [read $stream] \n]
close $stream
set guide [dict create]
set index 0
while { $index < [llength $lines] } {
  set name [string trim [lindex $lines $index]]
  if { $name == "" } {
    incr index
    continue
  }
  set end [lsearch -exact -start $index $lines ")"]
  if { $end < 0 || [lindex $lines [expr { $index + 1 }]] != "(" } {
    utl::error FLW 953 "Guide of $name is not in the written form."
  }
  dict set guide $name [lrange $lines [expr { $index + 2 }] [expr { $end - 1 }]]
  set index [expr { $end + 1 }]
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# Each shape of a held net's wire, as the wire path gives it (segments with
# their end extensions, vias at their origin), becomes a special box, and
# the wire itself is detached from the net until routing is done: left on a
# special net, the router's result drops it (in a test on the B0 engine all
# 50,479 held nets had lost their wires after one pass).
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set item  [odb::dbWirePathShape]
set saved [dict create]
proc hold { net } {
  global paths path item saved
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  set count 0
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $item] } {
      set shape [odb::dbWirePathShape_shape_get $item]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $item]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  $wire detach
  dict set saved [$net getName] $wire
  $net setSpecial
  return $count
}

set held   [dict create]
set shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] == "NULL" } {
    continue
  }
  incr shapes [hold $net]
  dict set held [$net getName] $net
}
foreach name [dict keys $routed] {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 951 "Listed net $name is not in the block."
  }
  if { ![dict exists $guide $name] } {
    utl::error FLW 958 "Listed net $name has no guide."
  }
}
utl::info FLW 952 "[dict size $held] nets held as $shapes special shapes, [dict size $routed] nets to route."

# The listed nets are routed at twice the spacing on every layer. In run L5
# the router reported no violation, yet the setup buffer's new net came
# closer to a held net's M3 wire, corner to corner, than the 20 nm that
# sign-off's routing check and the deck's M3.S.6 ask: against the held
# shapes the router did not keep the corner spacing.
if { [$block findNonDefaultRule eco_route_spacing] == "NULL" } {
  create_ndr -name eco_route_spacing -spacing 2*
}
foreach name [dict keys $routed] {
  assign_ndr -ndr eco_route_spacing -net $name
}

# A held net goes back to regular wiring, with its own wire or, when it is
# released, with none
proc unhold { net keep } {
  global saved
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [dict get $saved [$net getName]]
  dict unset saved [$net getName]
  if { $keep } {
    $wire attach $net
  } else {
    odb::dbWire_destroy $wire
  }
}

# ------------------------------------------------------------------------------
# Routing, with the arguments of the flow's detailed route, in rounds
# ------------------------------------------------------------------------------
# Held, the neighbours leave the router little room: on the B0 engine 187
# violations (shorts and end-of-line spacing between new and held wires)
# remained after two passes and 6 to 13 after forty, and releasing every
# net in the new nets' guides (8,500) gave 23,000 in the first pass. So each
# round runs ECO_SLEW_ROUTE_PASSES passes, and each violation that remains
# releases the held nets that it names and those with a shape within 1 um of
# it: they lose their wires and are routed again on their own guides in the
# next round. A violation left after the last round stops the stage.
set arguments {-verbose 1}
foreach {variable flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [env_var_exists_and_non_empty $variable] } {
    lappend arguments $flag $::env($variable)
  }
}

# Violations of a router report: {names x0 y0 x1 y1} in dbu
proc markers { report } {
  set units  [[ord::get_db_block] getDbUnitsPerMicron]
  set result {}
  set names  {}
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set names {}
      foreach source [split [string trim $sources]] {
        if { [string match net:* $source] } {
          lappend names [string range $source 4 end]
        }
      }
    } elseif { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                  $line -> x0 y0 x1 y1] } {
      lappend result [list $names {*}[lmap value [list $x0 $y0 $x1 $y1] \
                                        { expr { round($value * $units) } }]]
    } elseif { [regexp {^violation type:} $line] } {
      set names {}
    } elseif { [string trim $line] != "" } {
      close $stream
      utl::error FLW 959 "Unread line of the router's report: $line"
    }
  }
  close $stream
  return $result
}

# The held nets that a violation names or that have a shape near it
proc release_near { found reach } {
  global held routed guide
  set block [ord::get_db_block]
  set boxes {}
  set names {}
  foreach marker $found {
    lassign $marker sources x0 y0 x1 y1
    lappend boxes [list [expr { $x0 - $reach }] [expr { $y0 - $reach }] \
                        [expr { $x1 + $reach }] [expr { $y1 + $reach }]]
    foreach name $sources {
      if { [dict exists $held $name] } {
        dict set names $name 1
      }
    }
  }
  dict for {name net} $held {
    if { [dict exists $names $name] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if { [$sbox xMin] <= $x1 && $x0 <= [$sbox xMax] && [$sbox yMin] <= $y1 && $y0 <= [$sbox yMax] } {
            dict set names $name 1
            break
          }
        }
        if { [dict exists $names $name] } {
          break
        }
      }
      if { [dict exists $names $name] } {
        break
      }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    if { ![dict exists $guide $name] } {
      continue
    }
    set net [dict get $held $name]
    unhold $net 0
    dict unset held $name
    dict set routed $name 1
    incr count
  }
  return $count
}

# The router keeps no corner spacing to the held nets' special shapes: in
# the B0 engine of run R5, with the double spacing above, sign-off still
# found two corners on M3 closer than the 20 nm asked, each between a new
# net and a held one, and the router had reported none. So once a round
# routes clean, each held net with a shape on the same layer that stands
# corner to corner with a routed wire, less than ECO_ROUTE_CLEARANCE um
# apart in x and in y, is released and routed in the next round with the
# rest, as a regular net whose spacing the router keeps, until no held
# shape stands so. Any shape within 0.1 um released 220 nets in the first
# round, since wires on the next track stand 18 nm apart on M3. Each
# layer's shapes of the routed nets: {layer x0 y0 x1 y1} in dbu
proc routed_boxes {} {
  global routed
  set block [ord::get_db_block]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  set boxes {}
  foreach name [dict keys $routed] {
    set wire [[$block findNet $name] getWire]
    if { $wire == "NULL" } {
      continue
    }
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $item] } {
        set shape [odb::dbWirePathShape_shape_get $item]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $item]
          foreach box [$via getBoxes] {
            if { [$box getTechLayer] == "NULL" } {
              continue
            }
            lappend boxes [list [[$box getTechLayer] getName] \
                             [expr { [$box xMin] + [$point getX] }] [expr { [$box yMin] + [$point getY] }] \
                             [expr { [$box xMax] + [$point getX] }] [expr { [$box yMax] + [$point getY] }]]
          }
        } else {
          set box [$shape getBox]
          lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Layer boxes of a special box: its own, or its via's at its origin
proc sbox_boxes { sbox } {
  if { ![$sbox isVia] } {
    return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  set via [$sbox getTechVia]
  if { $via == "NULL" } {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] != "NULL" } {
      lappend boxes [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
                       [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
    }
  }
  return $boxes
}

# Release the held nets with a shape corner to corner with a routed wire on
# its layer, within reach (dbu), found through buckets of 5 um; returns
# their count
proc release_close { reach } {
  global held routed guide
  set bucket [expr { 5 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set grid [dict create]
  foreach box [routed_boxes] {
    lassign $box layer x0 y0 x1 y1
    for { set i [expr { ($x0 - $reach) / $bucket }] } { $i <= ($x1 + $reach) / $bucket } { incr i } {
      for { set j [expr { ($y0 - $reach) / $bucket }] } { $j <= ($y1 + $reach) / $bucket } { incr j } {
        dict lappend grid "$layer $i $j" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set names {}
  dict for {name net} $held {
    if { ![dict exists $guide $name] } {
      continue
    }
    set close 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach box [sbox_boxes $sbox] {
          lassign $box layer x0 y0 x1 y1
          for { set i [expr { $x0 / $bucket }] } { !$close && $i <= $x1 / $bucket } { incr i } {
            for { set j [expr { $y0 / $bucket }] } { !$close && $j <= $y1 / $bucket } { incr j } {
              if { ![dict exists $grid "$layer $i $j"] } {
                continue
              }
              foreach near [dict get $grid "$layer $i $j"] {
                lassign $near a0 b0 a1 b1
                # Corner to corner: apart in both x and y, by less than
                # the reach in each.
                set dx [expr { max($a0 - $x1, $x0 - $a1) }]
                set dy [expr { max($b0 - $y1, $y0 - $b1) }]
                if { $dx > 0 && $dy > 0 && $dx < $reach && $dy < $reach } {
                  set close 1
                  break
                }
              }
            }
          }
          if { $close } break
        }
        if { $close } break
      }
      if { $close } break
    }
    if { $close } {
      lappend names $name
    }
  }
  foreach name $names {
    unhold [dict get $held $name] 0
    dict unset held $name
    dict set routed $name 1
  }
  return [llength $names]
}

set report $::env(REPORTS_DIR)/${stem}_drc.rpt
set reach  [expr { [$block getDbUnitsPerMicron] }]
if { ![info exists ::env(ECO_ROUTE_CLEARANCE)] } {
  utl::error FLW 946 "ECO_ROUTE_CLEARANCE is not set."
}
set clearance [expr { round($::env(ECO_ROUTE_CLEARANCE) * [$block getDbUnitsPerMicron]) }]
# The router keeps the pin access points of the last route in the database,
# and with the new buffers it stopped on them as it wrote its result (a
# segmentation fault in dbITerm::setAccessPoint): they are computed again.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

for { set round 1 } { 1 } { incr round } {
  # Guides of the nets to route
  set out [open $kept w]
  foreach name [dict keys $routed] {
    puts $out $name
    puts $out "("
    puts $out [join [dict get $guide $name] \n]
    puts $out ")"
  }
  close $out
  read_guides $kept

  file delete $report
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_SLEW_ROUTE_PASSES) {*}$arguments
  set found [expr { [file exists $report] ? [markers $report] : {} }]
  utl::info FLW 968 "Round $round: [llength $found] violations after [dict size $routed] nets routed."
  if { [llength $found] == 0 } {
    set near [release_close $clearance]
    if { $near == 0 } {
      break
    }
    utl::info FLW 948 "Round $round: $near held nets corner to corner within\
      $::env(ECO_ROUTE_CLEARANCE) um of the routed wires released."
    if { $round == $::env(ECO_SLEW_ROUTE_ROUNDS) } {
      utl::error FLW 947 "The repair's routing ($stem) left held nets corner to corner\
        within $::env(ECO_ROUTE_CLEARANCE) um of its wires after $round rounds."
    }
    continue
  }
  if { $round == $::env(ECO_SLEW_ROUTE_ROUNDS) } {
    utl::error FLW 969 "The repair's routing ($stem) left [llength $found] violations\
      after $round rounds ($report)."
  }
  utl::info FLW 949 "Round $round: [release_near $found $reach] held nets released."
}

# ------------------------------------------------------------------------------
# Held nets back to regular wiring
# ------------------------------------------------------------------------------
dict for {name net} $held {
  unhold $net 1
}
foreach name [dict keys $routed] {
  if { [[$block findNet $name] getWire] == "NULL" } {
    utl::error FLW 954 "The repair ($stem) left $name unrouted."
  }
}
if { ![design_is_routed] } {
  utl::error FLW 955 "The repair ($stem) left unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# Fill as in the route stage (flow/common/fill_pre.tcl)
filler_placement [lsearch -all -inline -not $::env(FILL_CELLS) DECAP*]
check_placement
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# The database is written ahead of the extraction, which orders every wire of
# the block again (the router's path form, without the patch rectangles of
# the route): written after it, in run L5, the GDS lacked 6 nm at 12 segment
# ends of the database's wires (sign-off's gds/wires).
write_db $::env(RESULTS_DIR)/5_route.odb
file delete $patched $guides $listed $kept
utl::info FLW 957 "Repair ($stem) routed and written to 5_route.odb."

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$stem.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(CHECK_SDC_FILE)
set_propagated_clock [all_clocks]
utl::info FLW 956 "After the repair ($stem): [sta::max_slew_violation_count] max slew and\
  [sta::max_capacitance_violation_count] max capacitance violations."
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
file delete $spef
