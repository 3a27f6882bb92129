# ==============================================================================
# cts_post.tcl  Partition taps, rx clock routes and the tap balance
# ==============================================================================

# Clock arrival helpers of the port budgets
source /opt/signoff/sdc.tcl

global block dbu trunk_master tap_master partition_clocks taps \
  regions region_points region_taps trunk_stops insertion tap_nets spine_step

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
# logic column, and the strip under quads 2 and 3. The trunk buffers stand
# one spine step apart along the whole route, and each partition and register
# tap hangs on the trunk net that passes its point. A stop at every tap, as
# first built, cost twelve stages and 377 ps to the column at SS (run S6).
set corridor_y [lindex [tap_point core_clk u_engine] 1]
lassign [center_um [[$block findBTerm core_clk] getBBox]] port_x port_y

set route [list \
  [list 3.0 $port_y {}] \
  [list {*}[tap_point core_clk u_quad0] u_quad0] \
  [list {*}[dict get $region_points west] west] \
  [list {*}[tap_point core_clk u_quad1] u_quad1] \
  [list {*}[dict get $region_points center] center] \
  [list [lindex [tap_point core_clk u_engine] 0] $corridor_y u_engine] \
  [list 238.0 $corridor_y corridor_east] \
  [list 238.0 [lindex [dict get $region_points column] 1] {}] \
  [list {*}[dict get $region_points column] column] \
  [list 288.0 2.0 {}] \
  [list {*}[tap_point core_clk u_quad2] u_quad2] \
  [list {*}[dict get $region_points east] east] \
  [list {*}[tap_point core_clk u_quad3] u_quad3]]

set spine_step   $::env(CLOCK_SPINE_STEP)
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]

# Trunk buffers one spine step apart along a route of points {x y name},
# fed from a net. Returns the trunk net that passes each named point.
proc build_trunk { prefix route feed } {
  global trunk_master spine_step
  set stops    [dict create]
  set net      $feed
  set index    0
  set distance 0.0
  set next     0.0
  lassign [lindex $route 0] x0 y0
  foreach point $route {
    lassign $point x1 y1 name
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    while { $next <= $distance + $length } {
      set fraction [expr { $length > 0 ? ($next - $distance) / $length : 0.0 }]
      set trunk_net [add_clock_net ${prefix}_$index]
      add_buffer $trunk_master ${prefix}_buffer_$index \
        [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }] $net $trunk_net
      set net $trunk_net
      set next [expr { $next + $spine_step }]
      incr index
    }
    if { $name != "" } {
      dict set stops $name $net
    }
    set distance [expr { $distance + $length }]
    lassign [list $x1 $y1] x0 y0
  }
  utl::info FLW 987 "$prefix: $index buffers over [format %.0f $distance] um."
  return $stops
}

set trunk_stops [build_trunk core_clk_trunk $route $port_net]

# ------------------------------------------------------------------------------
# Return branch
# ------------------------------------------------------------------------------
# Quads 0 and 1 stand near the west pin, and their trees are shorter than the
# engine's, so they need about 300 ps at SS beyond the trunk's arrival there.
# As BUFx2 pads that delay shrank less than the trunk's toward FF (record
# C1). They hang instead on a branch of trunk buffers and wire that leaves
# the trunk at the point CLOCK_RETURN_FROM and runs back along its route.
# Pads make up only the rest, so the branch leaves early enough to arrive
# before the taps need it.
set return_from  $::env(CLOCK_RETURN_FROM)
set return_taps  $::env(CLOCK_RETURN_TAPS)
set first_return [tcl::mathfunc::min {*}[lmap name $return_taps { lsearch -index 2 $route $name }]]
set return_route [lreverse [lrange $route $first_return [lsearch -index 2 $route $return_from]]]
set return_stops [build_trunk core_clk_return $return_route [dict get $trunk_stops $return_from]]
foreach name $return_taps {
  dict set trunk_stops $name [dict get $return_stops $name]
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
# A tap is padded only while it trails by more than the spread, a little over
# one pad buffer's delay, so the taps settle within that of the latest one.
source $::env(FLOW_DIR)/dunlin_ra/clock_taps.tcl
balance_leaves 3 {
  detailed_placement
  estimate_parasitics -placement
}
read_insertion
balance_taps tree 10 24.0 {
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Tap report
# ------------------------------------------------------------------------------
report_taps $::env(REPORTS_DIR)/4_clock_taps.rpt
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
