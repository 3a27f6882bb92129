# ==============================================================================
# leaf_balance.tcl  Boundary registers of a partition on one clock arrival
# ==============================================================================

# The engine's boundary registers came out 39 ps apart at SS and a quad's
# 21 ps (runs S4, S5), more than the 30 ps between levels leaves for both
# ends of a path. Each leaf net that clocks boundary registers is padded
# ahead of its buffer to the latest such leaf's mean arrival, weighted over
# the corners by the ratio of their mean register arrivals.
source $::env(FLOW_DIR)/common/boundary.tcl
source $::env(FLOW_DIR)/common/clock_pads.tcl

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

proc balance_boundary_leaves { rounds } {
  set block [ord::get_db_block]
  set pad_step 20.0
  sta::worst_slack_cmd max
  set boundary [boundary_registers]
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves [boundary_leaves $boundary]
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
    set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    utl::info FLW 966 [format "boundary round %d: %d registers on %d leaves from %.1f to %.1f ps" \
      $round [dict size $boundary] [dict size $arrivals] $earliest $latest]
    set padded 0
    dict for {net arrival} $arrivals {
      set count [expr { int(round(($latest - $arrival) / $pad_step)) }]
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
}
