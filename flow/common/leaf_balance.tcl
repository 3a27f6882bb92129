# ==============================================================================
# leaf_balance.tcl  Boundary registers of a partition on one clock arrival
# ==============================================================================

# The engine's boundary registers came out 39 ps apart at SS and a quad's
# 21 ps (runs S4, S5), more than the 30 ps between levels leaves for both
# ends of a path. The boundary registers first get leaf nets of their own,
# and each such leaf is then padded ahead of its buffer to the latest one's
# mean arrival, weighted over the corners by the ratio of their mean
# register arrivals. Padding a shared leaf moved the internal registers on
# it as well (record C1).
source $::env(FLOW_DIR)/common/boundary.tcl
source $::env(FLOW_DIR)/common/clock_pads.tcl

# A database instance name as the timer gives it: the database escapes the
# brackets of a bus bit (avail_q\[24\]), the timer does not.
proc db_to_timer_name { name } {
  return [string map {\\ ""} $name]
}

# ------------------------------------------------------------------------------
# Leaves of their own
# ------------------------------------------------------------------------------
# The boundary registers of a leaf net that also clocks internal registers
# move to a sibling of its buffer: the same cell, fed from the same net and
# placed among them, so that they keep their arrival. A leaf that a clock
# gate drives keeps its registers, since a buffer behind the gate would add
# a stage.
proc split_boundary_leaves { boundary } {
  set block [ord::get_db_block]
  set core  [dict create]
  foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
    dict set core [get_full_name $cell] 1
  }
  set index 0
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] != "CLOCK" || $driver == "NULL" } {
      continue
    }
    set source [$driver getInst]
    set input  [$source findITerm A]
    if { ![string match BUF* [[$source getMaster] getName]] || $input == "NULL" || [$input getNet] == "NULL" } {
      continue
    }
    set outer {}
    set inner 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # A buffer that drives a net: the tree's dummy loads drive none. The
      # padding ahead of a net that feeds clock buffers would delay every
      # leaf below it, so such buffers count as internal sinks.
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
           [$inst findITerm Y] != "NULL" && [[$inst findITerm Y] getNet] != "NULL" } {
        incr inner
      }
      if { ![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
        continue
      }
      # The boundary and the register lists hold the timer's names, which
      # carry no escapes before brackets; the database's names do.
      set name [db_to_timer_name [$inst getName]]
      if { [dict exists $boundary $name] && [dict exists $core $name] } {
        lappend outer $iterm
      } else {
        incr inner
      }
    }
    if { [llength $outer] == 0 || $inner == 0 } {
      continue
    }
    lassign [clock_buffer $block [$source getMaster] boundary_leaf_$index \
      boundary_leaf_net_$index [$input getNet]] sibling leaf
    set sum_x 0
    set sum_y 0
    foreach iterm $outer {
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect $leaf
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    $sibling setLocation [expr { $sum_x / [llength $outer] }] [expr { $sum_y / [llength $outer] }]
    $sibling setPlacementStatus PLACED
    incr moved [llength $outer]
    incr index
  }
  set gated 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] != "CLOCK" || $driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [dict exists $boundary [db_to_timer_name [[$iterm getInst] getName]]] } {
        incr gated
      }
    }
  }
  utl::info FLW 968 "$moved boundary registers moved to $index leaves of their own,\
    $gated left on leaves that a clock gate drives."
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Mean arrival (ps) of the boundary registers on each leaf net, by corner
proc boundary_leaves { boundary } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set leaves [dict create]
  dict for {pin corners} [dict get $all core_clk] {
    set name [get_full_name $pin]
    if { ![dict exists $boundary [string range $name 0 [expr { [string last / $name] - 1 }]]] } {
      continue
    }
    dict lappend leaves [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $corners
  }
  return $leaves
}

# Mean arrival (ps) of each leaf's boundary registers, the slow corner's
# and the fast corner's weighted by the ratio of their sums
proc leaf_arrivals { leaves } {
  set sums [dict create]
  dict for {net list} $leaves {
    foreach corners $list {
      dict for {corner seconds} $corners {
        dict lappend sums $corner [expr { $seconds * 1e12 }]
      }
    }
  }
  lassign [lsort [dict keys $sums]] fast slow
  set weight [expr { [tcl::mathop::+ {*}[dict get $sums $slow]] / [tcl::mathop::+ {*}[dict get $sums $fast]] }]
  set arrivals [dict create]
  dict for {net list} $leaves {
    set total 0.0
    foreach corners $list {
      set total [expr { $total + ([dict get $corners $slow] + $weight * [dict get $corners $fast]) * 0.5e12 }]
    }
    dict set arrivals $net [expr { $total / [llength $list] }]
  }
  return $arrivals
}

proc balance_boundary_leaves { rounds } {
  set block [ord::get_db_block]
  set pad_step 20.0
  sta::worst_slack_cmd max
  set boundary [boundary_registers]
  split_boundary_leaves $boundary
  sta::worst_slack_cmd max
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals [leaf_arrivals [boundary_leaves $boundary]]
    set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    utl::info FLW 966 [format "boundary round %d: %d registers on %d leaves from %.1f to %.1f ps" \
      $round [dict size $boundary] [dict size $arrivals] $earliest $latest]

    # The target is the latest leaf of the first round, and each leaf takes
    # the whole pads that fit below it. A pad ahead of a large leaf buffer
    # can take twice the step, and with the target taken again each round,
    # in trial T8's B0 engine, the rounds chased their own overshoot: the
    # leaves went from 248.9-299.7 ps to 333.5-386.0 ps, and hold before
    # repair from -81 to -173 ps.
    if { $round == 1 } {
      set target $latest
    }
    set padded 0
    dict for {net arrival} $arrivals {
      set count [expr { int(floor(($target - $arrival) / $pad_step)) }]
      set db_net [$block findNet $net]
      set driver [$db_net getFirstOutput]
      if { $count < 1 || $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
        continue
      }
      pad_clock_driver $db_net $count boundary_pad
      incr padded
    }
    if { $padded == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # Since a pad can take up to twice the step, a leaf that took two or more
  # pads can overshoot the target by tens of ps, and its registers then
  # stand far after the mean arrival that sign-off holds port registers to.
  # While a leaf stands more than half a step after the target, it loses
  # the pad next to its buffer, one a round. Where no leaf overshoots, this
  # changes nothing.
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals [leaf_arrivals [boundary_leaves $boundary]]
    set trimmed 0
    dict for {net arrival} $arrivals {
      if { $arrival <= $target + $pad_step / 2 } {
        continue
      }
      if { [remove_clock_pad [$block findNet $net] boundary_pad] } {
        incr trimmed
      }
    }
    utl::info FLW 965 [format "boundary trim round %d: leaves from %.1f to %.1f ps, %d pads removed" \
      $round [tcl::mathfunc::min {*}[dict values $arrivals]] \
      [tcl::mathfunc::max {*}[dict values $arrivals]] $trimmed]
    if { $trimmed == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
