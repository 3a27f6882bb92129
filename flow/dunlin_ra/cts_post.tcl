# ==============================================================================
# cts_post.tcl  Partition taps, rx clock routes and the tap balance
# ==============================================================================

# Clock arrival helpers of the port budgets
source /opt/signoff/sdc.tcl

global block dbu trunk_master tap_master delay_master partition_clocks taps \
  regions region_points region_taps trunk_stops insertion pad_count tap_nets

# ------------------------------------------------------------------------------
# Regional taps off the port
# ------------------------------------------------------------------------------
# The tree builder's buffers between the port and the regional taps go. Each
# buffer left without a load is removed, back to the port.
dict for {region tap_net} $region_taps {
  set input [[[$tap_net getFirstOutput] getInst] findITerm A]
  set feed  [$input getNet]
  $input disconnect
  while { $feed != "NULL" && [$feed getName] != "core_clk" && [llength [$feed getITerms]] == 1 } {
    set driver [[$feed getFirstOutput] getInst]
    set next   [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    set feed $next
  }
}
set port_net [$block findNet core_clk]
foreach iterm [$port_net getITerms] {
  utl::error FLW 988 "core_clk still drives [[$iterm getInst] getName] after the regional taps left it."
}

# ------------------------------------------------------------------------------
# core_clk trunk
# ------------------------------------------------------------------------------
# West pin, the strip under quads 0 and 1, the corridor under the engine,
# north in the channel east of the engine past the keep-out, across the top
# logic column, and the strip under quads 2 and 3. Each partition and each
# register region hangs on the stop named after it.
set corridor_y [lindex [tap_point core_clk u_engine] 1]
lassign [center_um [[$block findBTerm core_clk] getBBox]] port_x port_y

set route [list \
  [list 3.0 $port_y {}] \
  [list {*}[tap_point core_clk u_quad0] u_quad0] \
  [list {*}[dict get $region_points west] west] \
  [list {*}[tap_point core_clk u_quad1] u_quad1] \
  [list {*}[dict get $region_points center] center] \
  [list [lindex [tap_point core_clk u_engine] 0] $corridor_y u_engine] \
  [list 238.0 $corridor_y {}] \
  [list 238.0 [lindex [dict get $region_points column] 1] {}] \
  [list {*}[dict get $region_points column] column] \
  [list 288.0 2.0 {}] \
  [list {*}[tap_point core_clk u_quad2] u_quad2] \
  [list {*}[dict get $region_points east] east] \
  [list {*}[tap_point core_clk u_quad3] u_quad3]]

set trunk_stops [dict create]
set net   $port_net
set index 0
foreach stop [subdivide $route 55.0] {
  lassign $stop x y name
  set trunk_net [add_clock_net core_clk_trunk_$index]
  add_buffer $trunk_master core_clk_trunk_buffer_$index $x $y $net $trunk_net
  if { $name != "" } {
    dict set trunk_stops $name $trunk_net
  }
  set net $trunk_net
  incr index
}

# ------------------------------------------------------------------------------
# Taps on the trunk
# ------------------------------------------------------------------------------
dict for {region tap_net} $region_taps {
  [[[$tap_net getFirstOutput] getInst] findITerm A] connect [dict get $trunk_stops $region]
}

set tap_nets $region_taps
foreach inst_name [dict keys [dict get $taps core_clk]] {
  lassign [tap_point core_clk $inst_name] x y
  set tap_net [add_clock_net core_clk_tap_$inst_name]
  add_buffer $tap_master core_clk_tap_buffer_$inst_name $x $y [dict get $trunk_stops $inst_name] $tap_net
  [[$block findInst $inst_name] findITerm [lindex [dict get $taps core_clk $inst_name] 0]] connect $tap_net
  dict set tap_nets $inst_name $tap_net
}

# ------------------------------------------------------------------------------
# rx clock routes
# ------------------------------------------------------------------------------
# Each rx clock has a buffered route of its own to its quad. rx2 and rx3 pass
# through the corridor and north of the keep-out as the trunk does.
set corridor_y   [lindex [tap_point core_clk u_engine] 1]
set east_passage [list [list 132.0 $corridor_y] [list 238.0 $corridor_y] {238.0 32.0} {288.0 2.0}]
foreach quad {0 1 2 3} {
  set net_name rx${quad}_clk
  set inst_name u_quad$quad
  if { ![dict exists $taps $net_name $inst_name] } {
    utl::error FLW 992 "$net_name reaches no clock pin of $inst_name."
  }
  lassign [center_um [[$block findBTerm $net_name] getBBox]] port_x port_y
  set points [list [list 3.0 $port_y]]
  if { $quad >= 1 } {
    lappend points {67.0 2.0}
  }
  if { $quad >= 2 } {
    lappend points {*}$east_passage
  }
  if { $quad == 3 } {
    lappend points {353.0 2.0}
  }
  lappend points [tap_point $net_name $inst_name]

  set net   [$block findNet $net_name]
  set index 0
  foreach stop [subdivide [lmap point $points { list {*}$point {} }] 55.0] {
    lassign $stop x y
    set route_net [add_clock_net ${net_name}_route_$index]
    add_buffer $tap_master ${net_name}_route_buffer_$index $x $y $net $route_net
    set net $route_net
    incr index
  }
  [[$block findInst $inst_name] findITerm [lindex [dict get $taps $net_name $inst_name] 0]] connect $net
  utl::info FLW 993 "$net_name reaches $inst_name over $index buffers."
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------
# A partition's registers see core_clk at its pin's arrival plus the
# insertion delay that its view gives (max_clock_tree_path at the pin). Each
# tap is padded with delay buffers until that sum, and each region's mean
# register arrival, agree at the slow corner. A tap is padded only while it
# trails by more than the tolerance, about half a pad buffer's delay, so the
# taps settle within that of the latest one.

# Insertion delay (ps) of a partition clock pin from a view, at 30 ps of slew
proc insertion_delay { library master pin } {
  set stream [open $library]
  set text   [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    set start [string first "pin($pin)" $text]
  }
  if { $start < 0 } {
    utl::error FLW 994 "$library has no pin $pin."
  }
  set start [string first "max_clock_tree_path" $text $start]
  if { $start < 0 } {
    return 0.0
  }
  set open  [string first "\{" $text [string first "cell_rise" $text $start]]
  set table [string range $text $open [string first "\}" $text $open]]
  regexp {values\s*\(\s*"([^"]*)"} $table -> values
  set values [split [string map {" " ""} $values] ","]
  if { [regexp {index_1\s*\(\s*"([^"]*)"} $table -> index] } {
    set index [split [string map {" " ""} $index] ","]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if { [lindex $index $i] >= 30.0 || $i == [llength $index] - 1 } {
        set x0 [lindex $index [expr { $i - 1 }]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr { $i - 1 }]]
        set y1 [lindex $values $i]
        return [expr { $y0 + ($y1 - $y0) * (30.0 - $x0) / ($x1 - $x0) }]
      }
    }
  }
  return [lindex $values 0]
}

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

# The views of placed partitions time their outputs from ideal clocks, so
# their insertion delay counts as zero, whatever the view states.
set insertion [dict create]
foreach inst_name [dict keys [dict get $taps core_clk]] {
  set master [[[$block findInst $inst_name] getMaster] getName]
  set pin    [lindex [dict get $taps core_clk $inst_name] 0]
  foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
    set delay [insertion_delay [view_of $variable $master] $master $pin]
    if { $::env(PARTITION_VIEWS) != "final" } {
      set delay 0.0
    }
    dict set insertion $inst_name $corner $delay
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
# only each other, so each adds about the same delay.
set pad_count 0
proc pad_tap { tap_net count } {
  global block delay_master pad_count
  set tap   [[$tap_net getFirstOutput] getInst]
  set input [$tap findITerm A]
  set net   [$input getNet]
  lassign [$tap getLocation] x y
  $input disconnect
  for {set i 0} {$i < $count} {incr i} {
    set pad_net [add_clock_net core_clk_pad_$pad_count]
    set inst    [odb::dbInst_create $block $delay_master core_clk_pad_buffer_$pad_count]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $pad_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $pad_net
    incr pad_count
  }
  $input connect $net
}

# Buffer chains scale between the corners unlike the partitions' own trees,
# so the balance weighs both: a fast-corner picosecond counts as much as the
# ratio of the slow to the fast mean register arrival. Rounds stop once the
# taps lie within the spread, a little over one pad buffer's delay.
set spread   24.0
set pad_step 20.0
for {set round 1} {$round <= 10} {incr round} {
  set slow_arrivals [tap_arrivals slow]
  set fast_arrivals [tap_arrivals fast]
  set weight [expr { [dict get $slow_arrivals registers] / [dict get $fast_arrivals registers] }]
  set slow_arrivals [dict remove $slow_arrivals registers]
  set fast_arrivals [dict remove $fast_arrivals registers]
  set arrivals [dict create]
  dict for {target slow_arrival} $slow_arrivals {
    dict set arrivals $target [expr { ($slow_arrival + $weight * [dict get $fast_arrivals $target]) / 2 }]
  }
  set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  dict for {target arrival} $arrivals {
    utl::info FLW 996 [format "round %d: %-9s slow %6.1f ps, fast %6.1f ps, %5.1f ps behind" $round \
      $target [dict get $slow_arrivals $target] [dict get $fast_arrivals $target] [expr { $latest - $arrival }]]
  }
  if { $latest - $earliest <= $spread } {
    break
  }
  dict for {target arrival} $arrivals {
    set count [expr { int(round(($latest - $arrival) / $pad_step)) }]
    if { $count > 0 } {
      pad_tap [dict get $tap_nets $target] $count
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Tap report
# ------------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/4_clock_taps.rpt w]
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
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_taps.odb

# ------------------------------------------------------------------------------
# Scan control fanout
# ------------------------------------------------------------------------------
# The top's constraints hold scan_en and test_mode by case analysis, and the
# resizer gives a constant net no buffer tree: the first routed top had 865
# SE pins on one port buffer, with 17 ns of slew. The case analysis is lifted
# while both nets are repaired for slew and capacitance, and the constraints
# are read again below.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement

# Port budgets, input buffers, timing repair and the stage report
set ::memory_clocks {}
source $::env(FLOW_DIR)/common/cts_post.tcl
