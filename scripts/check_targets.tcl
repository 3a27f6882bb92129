# ==============================================================================
# check_targets.tcl  Placed partition against floorplan and scan targets
# ==============================================================================

# ==============================================================================
# Targets by level
# ==============================================================================
# Outline in um, utilization in percent of the core, top routing layer and
# memory macros by master
set targets {
  lane_quad { outline {57 126}  utilization 53 top_layer M5 macros {fakeregfile_128x64 4} }
  ra_engine { outline {98 136} utilization 50 top_layer M6 macros {} }
}

# Port patterns, edge and pin layers, first match taken
set pin_edges {
  lane_quad {
    {rx_data* rx_clk rx_rst_n core_clk core_rst_n}                south M5
    {test_mode scan_en scan_in* scan_out*}                        west  M4
    {col_* avail* overflow* block_lock* am_lock* lane_num* writing*
     rd_adv align_hold cfg_* rx_up err_count*}                    east  M4
  }
  ra_engine {
    q1_*                                                          west  M4
    q0_*                                                          west  M6
    {q2_* cfg_* realign_cmd running ev_*}                         east  M4
    q3_*                                                          east  M6
    host_col_*                                                    north {M3 M5}
    {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}    south M5
  }
}

set utilization_tolerance 2.0
set channel_min           4.0
set chain_max             500

# ==============================================================================
# Level, settings and database
# ==============================================================================
set root   [file normalize [file join [file dirname [info script]] ..]]
set level  [lindex [array get ::env CHECK_LEVEL] 1]
set odb    [lindex [array get ::env CHECK_ODB] 1]
set failed 0

# A check prints each failure, the first ten in full, or passes with a figure.
proc verdict { check failures figure } {
  foreach failure [lrange $failures 0 9] {
    puts "FAIL $check: $failure"
  }
  if { [llength $failures] > 10 } {
    puts "FAIL $check: [expr { [llength $failures] - 10 }] more"
  }
  if { [llength $failures] == 0 } {
    puts "PASS $check: $figure"
  }
  set ::failed [expr { $::failed || [llength $failures] > 0 }]
}

# A flow setting of the level, refused where make would have to expand it
proc setting { name } {
  set file    $::root/flow/$::level/config.mk
  set channel [open $file]
  set value   ""
  foreach line [split [read $channel] \n] {
    regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=(.*)" $line -> value
  }
  close $channel
  if { [string trim $value] == "" || [string match {*$*} $value] } {
    error "$name is not set plainly in $file"
  }
  return [string trim $value]
}

if { ![dict exists $targets $level] } {
  verdict level [list "no targets for level '$level'"] ""
  exit 1
}
if { ![file readable $odb] || [catch { read_db $odb }] } {
  verdict database [list "cannot read '$odb'"] ""
  exit 1
}
puts "Checking $level in $odb"
set target [dict get $targets $level]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# ==============================================================================
# Outline and utilization
# ==============================================================================
lassign [dict get $target outline] width height
set size [format "%g x %g um" [um [$die dx]] [um [$die dy]]]
set failures {}
if { [$die dx] != round($width * $dbu) || [$die dy] != round($height * $dbu) } {
  lappend failures "die is $size, the specification's is $width x $height um"
}
verdict outline $failures $size

# Fill cells are left out of the utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match FILLER* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area   [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set goal        [dict get $target utilization]
set figure [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2, target %g +/- %g)" \
              $utilization $cell_area $macro_area $core_area $goal $utilization_tolerance]
set failures [expr { $cell_area == 0 || abs($utilization - $goal) > $utilization_tolerance ? [list $figure] : {} }]
verdict utilization $failures $figure

# ==============================================================================
# Pin sides and routing layers
# ==============================================================================
set failures {}
set checked  0
set top_pin  ""
foreach bterm [$block getBTerms] {
  set name   [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend layers [$layer getName]
      if { $top_pin == "" || [$layer getRoutingLevel] > [$top_pin getRoutingLevel] } {
        set top_pin $layer
      }
    }
  }
  set layers [lsort -unique $layers]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }

  set box   [$bterm getBBox]
  set edges {}
  foreach {edge touches} [list west  [expr { [$box xMin] == [$die xMin] }] east  [expr { [$box xMax] == [$die xMax] }] \
                               south [expr { [$box yMin] == [$die yMin] }] north [expr { [$box yMax] == [$die yMax] }]] {
    if { $touches } {
      lappend edges $edge
    }
  }
  set expected ""
  foreach {patterns edge allowed} [dict get $pin_edges $level] {
    if { $expected == "" && 1 in [lmap pattern $patterns { string match $pattern $name }] } {
      lassign [list $edge $allowed] expected expected_layers
    }
  }
  if { $expected == "" } {
    lappend failures "$name has no edge in the specification"
  } elseif { [llength $layers] == 0 } {
    lappend failures "$name is not placed"
  } elseif { $edges != [list $expected] } {
    lappend failures "$name on [expr { $edges == {} ? {no edge} : [join $edges {, }] }], expected $expected"
  } elseif { [llength $layers] != 1 || $layers ni $expected_layers } {
    lappend failures "$name on [join $layers {, }], expected [join $expected_layers { or }]"
  } else {
    incr checked
  }
}
if { $checked == 0 } {
  lappend failures "no signal port to check"
}
verdict pins $failures "$checked ports on their edges and layers"

set failures  {}
set top_layer [dict get $target top_layer]
if { [catch { setting MAX_ROUTING_LAYER } max_layer] } {
  lappend failures $max_layer
} elseif { $max_layer != $top_layer } {
  lappend failures "MAX_ROUTING_LAYER is $max_layer, the level's top layer is $top_layer"
}
if { $top_pin == "" } {
  lappend failures "no pin shapes"
} elseif { [$top_pin getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel] } {
  lappend failures "a pin lies on [$top_pin getName], above $top_layer"
}
verdict layers $failures "MAX_ROUTING_LAYER $top_layer, highest pin layer [expr { $top_pin == {} ? {none} : [$top_pin getName] }]"

# ==============================================================================
# Macros
# ==============================================================================
# The channel on a memory's west (pin) edge reaches to the core edge or to the
# nearest macro beside it, and is negative where that macro overlaps.
set failures {}
set macros   [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set expected [dict get $target macros]
set narrowest ""
foreach macro $macros {
  set name   [$macro getName]
  set master [[$macro getMaster] getName]
  set box    [$macro getBBox]
  if { ![dict exists $expected $master] } {
    lappend failures "$name is a $master, which the level does not hold"
    continue
  }
  if { [$macro getOrient] != "R0" } {
    lappend failures "$name is [$macro getOrient], expected R0"
  }
  if { [$macro getPlacementStatus] ni {FIRM FIXED LOCKED} } {
    lappend failures "$name is [$macro getPlacementStatus], expected FIRM or FIXED"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "$name lies outside the core"
  }
  set channel [expr { [$box xMin] - [$core xMin] }]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $macro && [$other_box xMin] < [$box xMin] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] } {
      set channel [expr { min($channel, [$box xMin] - [$other_box xMax]) }]
    }
  }
  if { [um $channel] < $channel_min } {
    lappend failures [format "%s has a %.2f um channel on its west edge, below %g um" $name [um $channel] $channel_min]
  }
  set narrowest [expr { $narrowest == "" ? $channel : min($narrowest, $channel) }]
}
dict for {master count} $expected {
  set found [llength [lsearch -all [lmap macro $macros { [$macro getMaster] getName }] $master]]
  if { $found != $count } {
    lappend failures "$found $master, expected $count"
  }
}
set figure [expr { $macros == {} ? "none, as the level holds none" :
                   [format "%d macros R0 in the core, west channels %.2f um or wider" [llength $macros] [um $narrowest]] }]
verdict macros $failures $figure

# ==============================================================================
# Scan chains
# ==============================================================================
# Clock port behind a net, through buffers, inverters and clock gates. The
# constraints name each clock after its port.
proc clock_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getInst] : [continue] } }] 0]
    set master [expr { $driver == "" ? "" : [[$driver getMaster] getName] }]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return "none"
    }
  }
  return "none"
}

# Scan inputs and scan outputs that a net reaches through buffers
proc scan_loads { net } {
  set loads {}
  for { set queue [list $net] } { [llength $queue] > 0 } { set queue [lrange $queue 1 end] } {
    set net [lindex $queue 0]
    foreach bterm [expr { $net == "NULL" ? {} : [$net getBTerms] }] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [expr { $net == "NULL" ? {} : [$net getITerms] }] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
        lappend loads [list flop $inst]
      } elseif { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# SCAN_CHAINS gives each clock with its first and last scan port.
set failures {}
set chains   {}
if { [catch { setting SCAN_CHAINS } chain_setting] || [llength $chain_setting] % 3 != 0 } {
  lappend failures "SCAN_CHAINS unreadable: $chain_setting"
  set chain_setting {}
}
foreach {clock first last} $chain_setting {
  if { ![string is integer -strict $first] || ![string is integer -strict $last] } {
    lappend failures "SCAN_CHAINS gives '$first $last' as the ports of $clock"
    continue
  }
  for { set index $first } { $index <= $last } { incr index } {
    dict set chains $index $clock
  }
}
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
if { $ports != [dict size $chains] } {
  lappend failures "$ports scan_in ports for [dict size $chains] chains in SCAN_CHAINS"
}

# Each chain runs from scan_in[k] through SI and QN pins to scan_out[k].
set on_chain {}
set lengths  {}
dict for {index clock} $chains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net   [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]
  set flops {}
  while { 1 } {
    set loads [scan_loads $net]
    set after [expr { $flops == {} ? "scan_in\[$index\]" : [[lindex $flops end] getName] }]
    lassign [lindex $loads 0] kind load
    if { [llength $loads] != 1 } {
      lappend failures "chain $index [expr { $loads == {} ? {breaks} : {forks} }] after $after"
      break
    } elseif { $kind == "port" } {
      if { $load != "scan_out\[$index\]" } {
        lappend failures "chain $index ends on $load"
      }
      break
    } elseif { [dict exists $on_chain [$load getName]] } {
      lappend failures "chain $index meets [$load getName] a second time"
      break
    }
    dict set on_chain [$load getName] $index
    lappend flops $load
    set net [[$load findITerm QN] getNet]
  }

  lappend lengths [llength $flops]
  if { [llength $flops] > $chain_max } {
    lappend failures "chain $index holds [llength $flops] flops, limit $chain_max"
  } elseif { $flops == {} } {
    lappend failures "chain $index holds no flop"
    continue
  }
  set clocks {}
  foreach flop $flops {
    dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
  }
  if { [dict keys $clocks] != [list $clock] } {
    lappend failures "chain $index of $clock holds flops on $clocks"
  }
  if { [string match *u_*sync*/stage1* [[lindex $flops end] getName]] } {
    lappend failures "chain $index ends on a synchronizer's first stage [[lindex $flops end] getName]"
  }
}

# Only the reset synchronizers' flops stay off the chains.
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF)} $master] && !([string match DFFASRHQN* $master] && [string match *reset_sync* [$inst getName]]) } {
    incr flop_count
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend failures "[$inst getName] is on no chain"
    }
  }
}
if { $flop_count == 0 } {
  lappend failures "no flop to chain"
}
set figure "[dict size $chains] chains ($chain_setting), [dict size $on_chain] of $flop_count flops"
if { $lengths != {} } {
  append figure ", [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
}
verdict chains $failures $figure

exit $failed
