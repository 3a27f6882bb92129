# ==============================================================================
# cts_pre.tcl  Partition clock pins off, regional register taps for the tree
# ==============================================================================

# The flow sources this file inside a procedure, and the procedures here and
# in the post-tree step share these names.
global block dbu trunk_master tap_master partition_clocks taps \
  regions region_points region_taps

source $::env(FLOW_DIR)/common/cts_pre.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tap_master   [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# A buffer placed at x y (um) between two nets
proc add_buffer { master name x y input output } {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc center_um { box } {
  global dbu
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Stops at most max_step um apart along a list of named points {x y name}.
# The stops added between them have no name.
proc subdivide { points max_step } {
  set stops [list [lindex $points 0]]
  foreach point [lrange $points 1 end] {
    lassign [lindex $stops end] x0 y0
    lassign $point x1 y1
    set count [expr { int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $max_step)) }]
    for {set step 1} {$step < $count} {incr step} {
      set fraction [expr { double($step) / $count }]
      lappend stops [list [expr { $x0 + ($x1 - $x0) * $fraction }] \
                          [expr { $y0 + ($y1 - $y0) * $fraction }] {}]
    }
    lappend stops $point
  }
  return $stops
}

# ------------------------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------------------------
# The tree builder would give the partitions a macro tree of its own and
# balance it against the top's registers without their insertion delay. Each
# partition clock pin leaves its net here, and the post-tree step feeds it
# from the trunk. An rx clock reaches only its quad, so its net is left with
# no sink and gets no tree. Each tap buffer will stand 2 um outside its
# partition's south edge, under the clock pin.
set partition_clocks {}
set taps [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set lib_pin  [lindex [get_lib_pins */[$master getName]/$pin_name] 0]
    if { ![get_property $lib_pin is_clock] } {
      continue
    }
    lassign [center_um [$iterm getBBox]] x y
    lappend partition_clocks [list [$inst getName] $pin_name [$net getName]]
    dict set taps [$net getName] [$inst getName] [list $pin_name $x [expr { $y - 2.0 }]]
    $iterm disconnect
    utl::info FLW 990 "[$inst getName]/$pin_name leaves [$net getName] for the tree build."
  }
}

proc tap_point { net_name inst_name } {
  global taps
  return [lrange [dict get $taps $net_name $inst_name] 1 2]
}

# ------------------------------------------------------------------------------
# Regional register taps
# ------------------------------------------------------------------------------
# One tree from a single root could not balance registers 400 um apart. Each
# clock sink joins the tap of its region instead, by x in um, and the tree
# builder grows and balances a tree below each tap. The taps hang on the
# port for the build. The post-tree step moves them onto the trunk, at the
# stops named after the regions.
source $::env(FLOW_DIR)/dunlin_ra/clock_taps.tcl
set region_points [dict create \
  west   {67.0 2.0} \
  center [list 132.0 [lindex [tap_point core_clk u_engine] 1]] \
  column {263.0 32.0} \
  east   {353.0 2.0}]

set port_net [$block findNet core_clk]
set sinks    [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

set region_taps [dict create]
dict for {region point} $region_points {
  set tap_net [add_clock_net core_clk_tap_$region]
  add_buffer $tap_master core_clk_tap_buffer_$region {*}$point $port_net $tap_net
  dict set region_taps $region $tap_net
}
foreach iterm $sinks {
  lassign [center_um [[$iterm getInst] getBBox]] x y
  foreach {region low high} $regions {
    if { $x >= $low && $x < $high } {
      $iterm connect [dict get $region_taps $region]
      break
    }
  }
}
dict for {region tap_net} $region_taps {
  set count [expr { [llength [$tap_net getITerms]] - 1 }]
  utl::info FLW 989 "Register tap $region: $count clock pins."
  if { $count == 0 } {
    odb::dbInst_destroy [[$tap_net getFirstOutput] getInst]
    odb::dbNet_destroy $tap_net
    dict unset region_taps $region
  }
}

global_connect
detailed_placement
