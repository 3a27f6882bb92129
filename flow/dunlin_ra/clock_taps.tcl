# ==============================================================================
# clock_taps.tcl  Arrivals at the core_clk taps and their balance
# ==============================================================================

# A partition's boundary registers see core_clk at its pin's arrival plus
# their latency inside the partition. Each region's registers see it at their
# mean arrival. The taps are balanced on these with delay buffers, after the
# tree on estimated wires and again after global routing.

source $::env(FLOW_DIR)/common/clock_pads.tcl

# Register regions by x (um), each with a tap of its own
set regions { west 0 100 center 100 185 column 185 320 east 320 1000 }

proc view_of { variable master } {
  foreach library $::env($variable) {
    if { [string match "*/${master}_*" $library] } {
      return $library
    }
  }
  utl::error FLW 995 "$variable holds no view of $master."
}

# Arrival (ps) of a core_clk rise at a pin, latest at the given corner
proc pin_arrival { pin_name corner } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found  [::clock_arrival::edges $vertex rise max]
  return [expr { [dict get $found [list core_clk $corner rise]] * 1e12 }]
}

# Mean register arrival (ps) of each region with a tap, and of all registers
proc region_arrivals { corner } {
  global block dbu regions region_taps
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set x [expr { ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu }]
    foreach {region low high} $regions {
      if { $x >= $low && $x < $high } {
        dict lappend sums $region [dict get $corners $corner]
      }
    }
  }
  set arrivals [dict create]
  foreach region [dict keys $region_taps] {
    set values [dict get $sums $region]
    dict set arrivals $region [expr { [tcl::mathop::+ {*}$values] / [llength $values] * 1e12 }]
  }
  dict set arrivals registers [expr { [dict get $means $corner] * 1e12 }]
  return $arrivals
}

# A partition's registers next to its pins see core_clk at the pin's
# arrival plus the boundary latency that its view's session measured. The
# view's own insertion delay (max_clock_tree_path) is the latest register's,
# and balancing on it left the quads' boundary registers 40 to 50 ps early
# (run S6). The views of placed partitions time their outputs from ideal
# clocks, so their insertion delay counts as zero.
proc boundary_latency { library } {
  set path [regsub {\.lib$} $library .latency]
  if { ![file readable $path] } {
    utl::error FLW 998 "$path is missing; the partition's views are incomplete."
  }
  set stream [open $path]
  set text   [read $stream]
  close $stream
  if { ![regexp -line {^boundary\s+([0-9.]+)\s} $text -> mean] } {
    utl::error FLW 999 "$path has no boundary line."
  }
  return $mean
}

proc read_insertion {} {
  global block taps insertion
  set insertion [dict create]
  foreach inst_name [dict keys [dict get $taps core_clk]] {
    set master [[[$block findInst $inst_name] getMaster] getName]
    foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
      if { $::env(PARTITION_VIEWS) == "final" } {
        set delay [boundary_latency [view_of $variable $master]]
      } else {
        set delay 0.0
      }
      dict set insertion $inst_name $corner $delay
    }
  }
}

# ------------------------------------------------------------------------------
# Leaf balance of the top's own registers
# ------------------------------------------------------------------------------
# The tree builder left the registers behind the counters' clock gates about
# 30 ps later than the free-running ones (run S6). Each leaf net that drives
# registers is padded ahead of its buffer to the latest leaf's mean arrival,
# weighted over the corners as the taps are.
proc leaf_arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all core_clk] } {
    utl::error FLW 984 "No register of the top has a core_clk arrival."
  }
  set leaves [dict create]
  dict for {pin corners} [dict get $all core_clk] {
    set pair [list [expr { [dict get $corners slow] * 1e12 }] [expr { [dict get $corners fast] * 1e12 }]]
    dict lappend leaves [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $pair
  }
  return $leaves
}

proc balance_leaves { rounds after } {
  global block
  set pad_step 20.0
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [dict create]
    set slow_sum 0.0
    set fast_sum 0.0
    dict for {net arrivals} [leaf_arrivals] {
      set slow [expr { [tcl::mathop::+ {*}[lmap pair $arrivals { lindex $pair 0 }]] / [llength $arrivals] }]
      set fast [expr { [tcl::mathop::+ {*}[lmap pair $arrivals { lindex $pair 1 }]] / [llength $arrivals] }]
      dict set means $net [list $slow $fast]
      set slow_sum [expr { $slow_sum + $slow }]
      set fast_sum [expr { $fast_sum + $fast }]
    }
    set weight [expr { $slow_sum / $fast_sum }]
    set arrivals [dict create]
    dict for {net pair} $means {
      dict set arrivals $net [expr { ([lindex $pair 0] + $weight * [lindex $pair 1]) / 2 }]
    }
    set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    utl::info FLW 985 [format "leaf round %d: %d leaves from %.1f to %.1f ps" \
      $round [dict size $arrivals] $earliest $latest]
    set padded 0
    dict for {net arrival} $arrivals {
      set count [expr { int(round(($latest - $arrival) / $pad_step)) }]
      set driver [[$block findNet $net] getFirstOutput]
      if { $count < 1 || $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
        continue
      }
      pad_tap [$block findNet $net] $count
      incr padded
    }
    if { $padded == 0 } {
      break
    }
    uplevel #0 $after
  }
}

# Effective arrival (ps) of each tap's registers at a corner
proc tap_arrivals { corner } {
  global taps insertion
  set arrivals [region_arrivals $corner]
  foreach inst_name [dict keys [dict get $taps core_clk]] {
    set pin [lindex [dict get $taps core_clk $inst_name] 0]
    dict set arrivals $inst_name [expr { [pin_arrival $inst_name/$pin $corner] + \
                                         [dict get $insertion $inst_name $corner] }]
  }
  return $arrivals
}

# count delay buffers ahead of a tap buffer. They stand beside it and load
# only each other, so each adds about the same delay. Names go on from the
# highest number in use.
proc pad_tap { tap_net count } {
  pad_clock_driver $tap_net $count core_clk_pad
}

# Delay buffers ahead of a tap buffer
proc tap_pads { tap_net } {
  set input [[[$tap_net getFirstOutput] getInst] findITerm A]
  set count 0
  set net   [$input getNet]
  while { [set driver [$net getFirstOutput]] != "NULL" &&
          [string match core_clk_pad_buffer_* [[$driver getInst] getName]] } {
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

# count delay buffers removed from ahead of a tap buffer
proc unpad_tap { tap_net count } {
  set input [[[$tap_net getFirstOutput] getInst] findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    set net  [$input getNet]
    set pad  [[$net getFirstOutput] getInst]
    set feed [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $feed
  }
}

# Taps within spread ps of each other, weighted over the corners. Buffer
# chains scale between the corners unlike the partitions' own trees, so a
# fast-corner picosecond counts as much as the ratio of the slow to the fast
# mean register arrival. Every tap moves to the earliest arrival that the
# latest one reaches by shedding its own pads: later taps shed pads and
# earlier ones gain them. The script after runs after each round's edits.
proc balance_taps { label rounds spread after } {
  global tap_nets
  set pad_step 20.0
  for {set round 1} {$round <= $rounds} {incr round} {
    set slow_arrivals [tap_arrivals slow]
    set fast_arrivals [tap_arrivals fast]
    set weight [expr { [dict get $slow_arrivals registers] / [dict get $fast_arrivals registers] }]
    set slow_arrivals [dict remove $slow_arrivals registers]
    set fast_arrivals [dict remove $fast_arrivals registers]
    set arrivals [dict create]
    set floor    0.0
    dict for {target slow_arrival} $slow_arrivals {
      set arrival [expr { ($slow_arrival + $weight * [dict get $fast_arrivals $target]) / 2 }]
      dict set arrivals $target $arrival
      set pads  [tap_pads [dict get $tap_nets $target]]
      set floor [expr { max($floor, $arrival - $pads * $pad_step) }]
    }
    set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    dict for {target arrival} $arrivals {
      utl::info FLW 996 [format "%s round %d: %-9s slow %6.1f ps, fast %6.1f ps, %5.1f ps behind" \
        $label $round $target [dict get $slow_arrivals $target] [dict get $fast_arrivals $target] \
        [expr { $latest - $arrival }]]
    }
    if { $latest - $earliest <= $spread } {
      break
    }
    dict for {target arrival} $arrivals {
      set tap_net [dict get $tap_nets $target]
      set count   [expr { int(round(($arrival - $floor) / $pad_step)) }]
      if { $count > 0 } {
        unpad_tap $tap_net [expr { min($count, [tap_pads $tap_net]) }]
      } elseif { $count < 0 } {
        pad_tap $tap_net [expr { -$count }]
      }
    }
    uplevel #0 $after
  }
}

# Each tap's pin arrival, insertion delay and register arrival against the
# mean of all registers, at both corners
proc report_taps { path } {
  global taps insertion
  set report [open $path w]
  puts $report [format "%-10s %-6s %10s %10s %10s %10s" tap corner pin_ps insertion_ps registers_ps skew_ps]
  foreach corner {slow fast} {
    set arrivals  [tap_arrivals $corner]
    set reference [dict get $arrivals registers]
    dict for {target arrival} $arrivals {
      if { ![dict exists $taps core_clk $target] } {
        set pin_arrival "-"
        set delay "-"
      } else {
        set pin [lindex [dict get $taps core_clk $target] 0]
        set pin_arrival [format "%.1f" [pin_arrival $target/$pin $corner]]
        set delay [format "%.1f" [dict get $insertion $target $corner]]
      }
      set line [format "%-10s %-6s %10s %10s %10.1f %10.1f" $target $corner $pin_arrival $delay \
                  $arrival [expr { $arrival - $reference }]]
      puts $report $line
      utl::info FLW 997 "tap $line"
    }
  }
  close $report
}
