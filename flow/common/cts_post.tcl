# ==============================================================================
# cts_post.tcl  Memory clocks on the tree, port budgets, timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------
# Each memory clock pin gets a buffer of its own beside it, fed from the same
# net as the nearest leaf buffer of its clock's register tree. The memory is
# then clocked with the registers, one buffer from the tree. A register file
# clock pin loads 25 fF, which on a leaf net would slow its registers' edges.

# Leaf nets below a clock net: those that clock any cell other than a buffer,
# a clock gate or a macro, reached through the tree's buffers.
proc tree_leaves { root } {
  set leaves  {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks   0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if { [string match BUF* [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { ![$master isBlock] && ![string match ICG* [$master getName]] } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

# A new buffer of the given cell fed from a clock net, driving a new clock
# net of its own; returns the buffer and its net
proc clock_buffer { block master inst_name net_name feed } {
  set buffer [odb::dbInst_create $block $master $inst_name]
  set net    [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $feed
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  return [list $buffer $net]
}

set index 0
foreach memory_clock $::memory_clocks {
  lassign $memory_clock inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root  [$block findNet $root_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # nearest leaf driver
  set best     "NULL"
  set distance 0
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set leaf_distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "NULL" || $leaf_distance < $distance } {
      set best     $driver
      set distance $leaf_distance
    }
  }

  # Without a buffer above the leaf, the pin goes back on its own net.
  if { $best == "NULL" || ![string match BUF* [[[$best getInst] getMaster] getName]] } {
    $iterm connect $root
    utl::warn FLW 961 "$inst_name/$pin_name has no tree buffer and stays on $root_name."
    continue
  }

  set leaf_buffer [$best getInst]
  foreach input [$leaf_buffer getITerms] {
    if { [$input isInputSignal] } {
      set feed [$input getNet]
    }
  }

  lassign [clock_buffer $block [$leaf_buffer getMaster] memory_clock_buffer_$index \
    memory_clock_$index $feed] buffer net
  $iterm connect $net

  # West of the pin, in the memory's channel; legalized below
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr { $pin_x - 2 * $dbu }] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "$inst_name/$pin_name on [$buffer getName], fed from [$feed getName]\
    beside [$leaf_buffer getName]."
  incr index
}

# ------------------------------------------------------------------------------
# Distant clock pins
# ------------------------------------------------------------------------------
# The tree hangs some registers of gated branches straight on a branch net,
# up to 83 um from its buffer in the 127 um tall B0 engine, and once routed
# mostly on M3 their edges miss the clock slew limit at TT (record C5). Each
# group of registers beyond CLOCK_PIN_REACH from the buffer of their net
# moves to a sibling of that buffer: the same cell, fed from the same net,
# placed among them. They are then clocked one buffer from their former
# parent, as the near registers of the net are, over a short wire instead of
# a long one. A buffer in series among them (one stage more) clocked them
# about 35 ps after the rest, and wider wires break the deck's M4.W.3 and
# M5.W.3 rules (no even multiple of the minimum width), so neither is used.
# Nets driven by a clock gate keep their registers.
proc clock_pin_siblings { reach_um } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr { $reach_um * $dbu }]
  set span   [expr { $reach_um * $dbu / 2 }]
  set index  0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] != "CLOCK" || $driver == "NULL" } {
      continue
    }
    set source [$driver getInst]
    if { ![string match BUF* [[$source getMaster] getName]] } {
      continue
    }
    set feed "NULL"
    foreach input [$source getITerms] {
      if { [$input isInputSignal] } {
        set feed [$input getNet]
      }
    }
    if { $feed == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distant {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
        lappend distant [list $iterm $x $y]
      }
    }

    # Groups of pins within half the reach of the group's first pin
    while { [llength $distant] > 0 } {
      lassign [lindex $distant 0] first first_x first_y
      set group {}
      set rest  {}
      foreach pin $distant {
        lassign $pin iterm x y
        if { abs($x - $first_x) + abs($y - $first_y) <= $span } {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set distant $rest

      lassign [clock_buffer $block [$source getMaster] clock_sibling_$index \
        clock_sibling_net_$index $feed] sibling leaf
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign $pin iterm x y
        $iterm disconnect
        $iterm connect $leaf
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      $sibling setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $sibling setPlacementStatus PLACED
      utl::info FLW 966 "[llength $group] clock pins of [$net getName] on [$sibling getName],\
        a sibling of [$source getName] fed from [$feed getName]."
      incr index
    }
  }
  return $index
}

if { [info exists ::env(CLOCK_PIN_REACH)] && $::env(CLOCK_PIN_REACH) ne "" } {
  set siblings [clock_pin_siblings $::env(CLOCK_PIN_REACH)]
  utl::info FLW 967 "$siblings sibling buffers for clock pins beyond $::env(CLOCK_PIN_REACH) um."
}

global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that every port
# delay counts from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
source $::env(CHECK_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Boundary leaves
# ------------------------------------------------------------------------------
if { [info exists ::env(BOUNDARY_LEAF_BALANCE)] && $::env(BOUNDARY_LEAF_BALANCE) } {
  source $::env(FLOW_DIR)/common/leaf_balance.tcl
  balance_boundary_leaves 3

  # The pads move the mean register arrival that the port budgets count from.
  source $::env(CHECK_SDC_FILE)
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The nets between the pins and their port buffers stay as placed. Hold
# repair had put HB4xp67 cells in front of the engine's input buffers, where
# the 150 ps edge at the pin made each one take 232 ps at SS and miss setup
# by 62 ps (run T4). Behind the buffer the edge is sharp again.
set held_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match *clk [$bterm getName]] } {
    continue
  }
  $net setDoNotTouch 1
  incr held_nets
}
utl::info FLW 969 "$held_nets pin nets held against repair."

# The platform bars the HB delay cells with its low-drive cells. Hold repair
# may use them here: one HB4xp67 gives two and a half times the delay of a
# BUFx2 for 1.4 times its area, and the lane words need about 100 ps each.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells

detailed_placement
if { [check_placement -verbose] > 0 } {
  utl::error FLW 963 "Placement after the clock tree is not legal."
}
global_connect

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/stage_report.tcl
