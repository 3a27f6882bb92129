# ==============================================================================
# check_targets.tcl  Placed level against floorplan and scan targets
# ==============================================================================

# ==============================================================================
# Targets by level
# ==============================================================================
# Outline in um, utilization in percent of the core, top routing layer and
# memory macros by master. The top has no utilization target. It holds the
# partitions in their regions and its own logic in the column, as x1 y1 x2 y2
# in um, and passes scan bits to each partition from a first bit on.
set targets {
  lane_quad { outline {57 126}  utilization 53 top_layer M5 macros {fakeregfile_128x64 4} }
  ra_engine { outline {98 136} utilization 50 top_layer M6 macros {} }
  dunlin_ra {
    outline     {420 150}
    top_layer   M7
    power_layer M9
    macros      {}
    regions {
      u_quad0  {lane_quad R0 {6 4 63 130}}
      u_quad1  {lane_quad R0 {71 4 128 130}}
      u_engine {ra_engine R0 {136 10 234 146}}
      u_quad2  {lane_quad MY {292 4 349 130}}
      u_quad3  {lane_quad MY {357 4 414 130}}
    }
    areas {
      column      {242 0 284 150}
      keepout     {242 0 262 25}
      north_strip {136 146 234 150}
    }
    row       {u_quad0 u_quad1 u_engine column u_quad2 u_quad3}
    scan_bits {u_quad0 0 8 u_quad1 8 8 u_quad2 16 8 u_quad3 24 8 u_engine 32 24}
  }
}

# Revision B0 gives the north 9 um of the block to the host-side encoder.
# The engine is rebuilt 100 x 127 um, at no more than 54%, and the channel
# east of it narrows to 6 um, within the B0 limit of 10 um.
set revision [expr { [info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "A0" }]
set partition_channel     8.0
set partition_channel_max 14.0
if { $revision == "B0" } {
  dict set targets ra_engine outline {100 127}
  dict set targets ra_engine utilization 52
  dict set targets dunlin_ra outline {420 141}
  dict set targets dunlin_ra regions u_engine {ra_engine R0 {136 10 236 137}}
  dict set targets dunlin_ra areas column {242 0 284 141}
  dict set targets dunlin_ra areas north_strip {136 137 236 141}
  set partition_channel     6.0
  set partition_channel_max 10.0
} elseif { $revision != "A0" } {
  puts "FAIL revision: no targets for revision '$revision'"
  exit 1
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
  dunlin_ra {
    rx*_data*                                                     south {M3 M5 M7}
    host_col_*                                                    north {M3 M5 M7}
    mgmt_*                                                        east  {M2 M4 M6}
    {core_clk core_rst_n rx*_clk rx*_rst_n test_mode scan_en
     scan_in* scan_out*}                                          west  {M2 M4 M6}
  }
}

# Stretch of its edge that a top port keeps to, as a region or as a range in
# um, first match taken
set pin_spans {
  dunlin_ra {
    rx0_data*  u_quad0
    rx1_data*  u_quad1
    rx2_data*  u_quad2
    rx3_data*  u_quad3
    host_col_* u_engine
    *          {0 130}
  }
}

set utilization_tolerance 2.0
set channel_min           4.0
set chain_max             500

# Channels between the top's regions in um. place_macro shifts a partition by
# a few hundredths of a um so that its pins meet the top's tracks.
set place_tolerance       0.25

# ==============================================================================
# Level, settings and database
# ==============================================================================
set root   [file normalize [file join [file dirname [info script]] ..]]
set level  [lindex [array get ::env CHECK_LEVEL] 1]
set odb    [lindex [array get ::env CHECK_ODB] 1]
set failed 0

# A check prints each failure, the first ten in full or all of them with
# CHECK_ALL_FAILURES set, or passes with a figure.
set shown [expr { [info exists ::env(CHECK_ALL_FAILURES)] ? "end" : 9 }]
proc verdict { check failures figure } {
  foreach failure [lrange $failures 0 $::shown] {
    puts "FAIL $check: $failure"
  }
  if { [llength $failures] > [llength [lrange $failures 0 $::shown]] } {
    puts "FAIL $check: [expr { [llength $failures] - 10 }] more"
  }
  if { [llength $failures] == 0 } {
    puts "PASS $check: $figure"
  }
  set ::failed [expr { $::failed || [llength $failures] > 0 }]
}

# A flow setting of the level as make expands it for the revision
proc setting { name } {
  set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
  set variant   [expr { $::revision == "B0" ? "b0" : "base" }]
  set output [exec make --no-print-directory -s -C $flow_home \
                DESIGN_CONFIG=$::root/flow/$::level/config.mk PROJECT_ROOT=$::root \
                WORK_HOME=[file join [pwd] build check_settings] \
                REVISION=$::revision FLOW_VARIANT=$variant print-$name]
  if { ![regexp -line "^$name: *(.*)$" $output -> value] || [string trim $value] == "" } {
    error "$name is not set for $::level"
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

# Fill cells are left out of the utilization. The top's figure is given with
# its column further down.
if { [dict exists $target utilization] } {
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
}

# ==============================================================================
# Pin sides and routing layers
# ==============================================================================
# Where a top port leaves its stretch of the edge, or a host port stands
# anywhere but straight over the engine pin of its name, on that pin's layer
proc stretch_failure { name edge box layer } {
  if { ![dict exists $::pin_spans $::level] } {
    return ""
  }
  set span ""
  dict for {pattern stretch} [dict get $::pin_spans $::level] {
    if { $span == "" && [string match $pattern $name] } {
      set span $stretch
    }
  }
  if { [dict exists $::target regions $span] } {
    lassign [lindex [dict get $::target regions $span] 2] west south east north
    set span [list $west $east]
  }
  if { $edge in {south north} } {
    lassign [list [$box xMin] [$box xMax] x] low high axis
  } else {
    lassign [list [$box yMin] [$box yMax] y] low high axis
  }
  if { [um $low] < [lindex $span 0] || [um $high] > [lindex $span 1] } {
    return [format "%s at %s = %.3f um, outside %g to %g um" $name $axis [um [expr { ($low + $high) / 2.0 }]] {*}$span]
  }
  if { $edge == "north" } {
    set engine [$::block findInst u_engine]
    set iterm  [expr { $engine == "NULL" ? "NULL" : [$engine findITerm $name] }]
    if { $iterm == "NULL" } {
      return "$name has no engine pin beneath it"
    }
    set pin_box [$iterm getBBox]
    set shape   [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set offset  [expr { ([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0 }]
    if { $offset != 0 || [[$shape getTechLayer] getName] != $layer } {
      return [format "%s on %s at x = %.3f um, the engine pin is on %s at x = %.3f um" $name $layer \
                [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]] [[$shape getTechLayer] getName] \
                [um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]]]
    }
  }
  return ""
}

# A level with a power layer of its own holds its power pins to that layer.
set failures  {}
set checked   0
set top_pin   ""
set power_pin ""
foreach bterm [$block getBTerms] {
  set name    [$bterm getName]
  set layers  {}
  set highest [expr { [$bterm getSigType] in {POWER GROUND} && [dict exists $target power_layer] ? "power_pin" : "top_pin" }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend layers [$layer getName]
      if { [set $highest] == "" || [$layer getRoutingLevel] > [[set $highest] getRoutingLevel] } {
        set $highest $layer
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
  } elseif { [set misplaced [stretch_failure $name $expected $box $layers]] != "" } {
    lappend failures $misplaced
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
set figure "MAX_ROUTING_LAYER $top_layer, highest pin layer [expr { $top_pin == {} ? {none} : [$top_pin getName] }]"
if { [dict exists $target power_layer] } {
  set power_layer [dict get $target power_layer]
  if { $power_pin != "" && [$power_pin getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $power_layer] getRoutingLevel] } {
    lappend failures "a power pin lies on [$power_pin getName], above $power_layer"
  }
  append figure ", power pins up to [expr { $power_pin == {} ? {none} : [$power_pin getName] }] (limit $power_layer)"
}
verdict layers $failures $figure

# ==============================================================================
# Macros
# ==============================================================================
# The channel on a memory's west (pin) edge reaches to the core edge or to the
# nearest macro beside it, and is negative where that macro overlaps. The
# partitions at the top are checked with their regions.
set failures {}
set partition_masters {lane_quad ra_engine}
set macros [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr { [$master isBlock] && [$master getName] ni $partition_masters ? $inst : [continue] }
}]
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
# Partitions and regions of the top
# ==============================================================================
# Boxes are lists of x1 y1 x2 y2 in database units.
proc to_dbu { values } {
  return [lmap value $values { expr { round($value * $::dbu) } }]
}

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { box area } {
  lassign $box left bottom right top
  lassign $area area_left area_bottom area_right area_top
  return [expr { $left < $area_right && $right > $area_left && $bottom < $area_top && $top > $area_bottom }]
}

proc inside { box area } {
  lassign $box left bottom right top
  lassign $area area_left area_bottom area_right area_top
  return [expr { $left >= $area_left && $right <= $area_right && $bottom >= $area_bottom && $top <= $area_top }]
}

proc place_text { box } {
  return [format "x %.3f to %.3f, y %.3f to %.3f um" \
            [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

if { [dict exists $target regions] } {
  set regions [dict get $target regions]
  set areas   [dict get $target areas]

  # Flow settings against the specification's regions
  set failures {}
  set expected [dict create DIE_AREA [list 0 0 {*}[dict get $target outline]] QUAD_PLACES {} ENGINE_PLACE {}]
  dict for {name region} $regions {
    lassign $region master orient area
    set place [expr { $master == "lane_quad" ? "QUAD_PLACES" : "ENGINE_PLACE" }]
    dict lappend expected $place {*}[lrange $area 0 1] $orient
  }
  dict set expected KEEPOUT_AREA [dict get $areas keepout]
  dict set expected COLUMN_AREA  [dict get $areas column]
  dict for {name value} $expected {
    if { [catch { setting $name } flow_value] } {
      lappend failures $flow_value
      continue
    }
    set same [expr { [llength $flow_value] == [llength $value] }]
    foreach flow_item $flow_value item $value {
      if { [string is double -strict $flow_item] && [string is double -strict $item] } {
        set same [expr { $same && $flow_item == $item }]
      } else {
        set same [expr { $same && $flow_item eq $item }]
      }
    }
    if { !$same } {
      lappend failures "$name is '$flow_value', the specification's is '$value'"
    }
  }
  verdict settings $failures "[join [dict keys $expected] {, }] as specified"

  # Partitions in their regions, within the snap of place_macro
  set failures  {}
  set tolerance [expr { round($place_tolerance * $dbu) }]
  set shift     0
  dict for {name region} $regions {
    lassign $region master orient area
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend failures "$name is missing"
      continue
    }
    if { [[$inst getMaster] getName] != $master } {
      lappend failures "$name is a [[$inst getMaster] getName], expected $master"
    }
    if { [$inst getOrient] != $orient } {
      lappend failures "$name is [$inst getOrient], expected $orient"
    }
    if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} } {
      lappend failures "$name is [$inst getPlacementStatus], expected FIXED"
    }
    set offsets [lmap value [box_list [$inst getBBox]] corner [to_dbu $area] { expr { abs($value - $corner) } }]
    set shift   [tcl::mathfunc::max $shift {*}$offsets]
    if { [tcl::mathfunc::max {*}$offsets] > $tolerance } {
      lappend failures "$name at [place_text [$inst getBBox]], the specification's region is [join $area { }]"
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $partition_masters && ![dict exists $regions [$inst getName]] } {
      lappend failures "[$inst getName] has no region in the specification"
    }
  }
  verdict partitions $failures [format "%d partitions in their regions and orientations, within %.3f um" \
                                  [dict size $regions] [um $shift]]

  # Channels between neighbours in the row, the column taken at its region
  set failures {}
  set widths   {}
  set previous {}
  foreach name [dict get $target row] {
    set inst [$block findInst $name]
    if { [dict exists $areas $name] } {
      lassign [to_dbu [dict get $areas $name]] west south east north
    } elseif { $inst != "NULL" } {
      lassign [box_list [$inst getBBox]] west south east north
    } else {
      lappend failures "$name is missing"
      continue
    }
    if { $previous != {} } {
      lassign $previous neighbour neighbour_east
      set width [um [expr { $west - $neighbour_east }]]
      lappend widths $width
      if { $width < $partition_channel - $place_tolerance || $width > $partition_channel_max } {
        lappend failures [format "%s to %s is %.3f um, the specification's is %g um, at most %g um" \
                            $neighbour $name $width $partition_channel $partition_channel_max]
      }
    }
    set previous [list $name $east]
  }
  set figure "none"
  if { $widths != {} } {
    set figure [format "%d channels %.3f to %.3f um (%g um, at most %g um)" [llength $widths] \
                  [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] \
                  $partition_channel $partition_channel_max]
  }
  verdict channels $failures $figure

  # ============================================================================
  # Keep-out
  # ============================================================================
  # Lowest routing level that a wire, strap or via touches. Wires and straps
  # name their block vias by different methods.
  proc shape_level { shape block_via } {
    if { ![$shape isVia] } {
      return [[$shape getTechLayer] getRoutingLevel]
    }
    set via [$shape getTechVia]
    if { $via == "NULL" } {
      set via [$shape $block_via]
    }
    return [[$via getBottomLayer] getRoutingLevel]
  }

  set failures {}
  set keepout  [to_dbu [dict get $areas keepout]]
  set blocked  0
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [inside $keepout [box_list [$blockage getBBox]]] } {
      set blocked 1
    }
  }
  if { !$blocked } {
    lappend failures "no placement blockage covers [join [dict get $areas keepout] { }]"
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] != "NULL" && [inside $keepout [box_list $box]] } {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if { $layer ni $covered } {
      lappend failures "no $layer routing blockage covers the keep-out"
    }
  }

  # No cell at all stands in the keep-out, tap and fill cells included.
  set cells 0
  foreach inst [$block getInsts] {
    incr cells
    if { [overlaps [box_list [$inst getBBox]] $keepout] } {
      lappend failures "[$inst getName] ([[$inst getMaster] getName]) at [place_text [$inst getBBox]] lies in the keep-out"
    }
  }

  # Only M8 and M9, and the vias between them, may cross the keep-out.
  set shapes   0
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set step     [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $iterator begin $wire
      while { [$iterator getNextPath $path] } {
        while { [$iterator getNextShape $step] } {
          set shape [$step cget -shape]
          set box   [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          incr shapes
          if { [shape_level $shape getVia] <= 7 && [overlaps $box $keepout] } {
            lappend failures "[$net getName] has a wire on level [shape_level $shape getVia] in the keep-out"
          }
        }
      }
    }
    foreach special [$net getSWires] {
      foreach sbox [$special getWires] {
        incr shapes
        if { [shape_level $sbox getBlockVia] <= 7 && [overlaps [box_list $sbox] $keepout] } {
          lappend failures "[$net getName] has a strap on level [shape_level $sbox getBlockVia] in the keep-out"
        }
      }
    }
  }
  set figure [format "placement and M1 to M7 blockages over %s, no cell among %d, no M1 to M7 shape among %d" \
                [join [dict get $areas keepout] { }] $cells $shapes]
  verdict keepout $failures $figure

  # ============================================================================
  # Top logic column and north strip
  # ============================================================================
  # Gates, flops, clock gates and ties stand in the column. Buffers and
  # inverters may stand anywhere, and the north strip holds the host port
  # buffers.
  set failures   {}
  set column     [to_dbu [dict get $areas column]]
  set strip      [to_dbu [dict get $areas north_strip]]
  set logic      0
  set logic_area 0.0
  set cell_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [box_list [$inst getBBox]]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [inside $box $column] } {
      set cell_area [expr { $cell_area + $area }]
    }
    if { [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
      continue
    }
    incr logic
    if { [inside $box $column] } {
      set logic_area [expr { $logic_area + $area }]
    } else {
      lappend failures "[$inst getName] ([$master getName]) at [place_text [$inst getBBox]] is outside the column"
    }
  }
  if { $logic == 0 } {
    lappend failures "no top logic"
  }
  verdict column $failures [format "%d logic cells in %s, %.0f um2" $logic [join [dict get $areas column] { }] $logic_area]

  set failures {}
  set ports    0
  foreach bterm [$block getBTerms] {
    if { ![string match host_col_* [$bterm getName]] } {
      continue
    }
    incr ports
    set net     [$bterm getNet]
    set buffers [expr { $net == "NULL" ? {} : [lmap iterm [$net getITerms] { $iterm getInst }] }]
    set buffer  [lindex $buffers 0]
    if { [llength $buffers] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] } {
      lappend failures "[$bterm getName] has no single port buffer"
    } elseif { ![inside [box_list [$buffer getBBox]] $strip] } {
      lappend failures "[$bterm getName] buffer [$buffer getName] at [place_text [$buffer getBBox]] is outside the north strip"
    }
  }
  if { $ports == 0 } {
    lappend failures "no host port"
  }
  verdict strip $failures "$ports host port buffers in [join [dict get $areas north_strip] { }]"

  # The specification sets no utilization for the top, so the column's share
  # is only reported.
  lassign [dict get $areas column] west south east north
  lassign [dict get $areas keepout] keep_west keep_south keep_east keep_north
  set free [expr { ($east - $west) * ($north - $south) - ($keep_east - $keep_west) * ($keep_north - $keep_south) }]
  puts [format "SKIP utilization: no target for the top. The column holds %.0f um2 of cells, %.0f um2 of\
                them logic, on %.0f um2 beside the keep-out (%.1f%%)." \
          $cell_area $logic_area $free [expr { 100.0 * $cell_area / $free }]]

  # ============================================================================
  # Scan access to the partitions
  # ============================================================================
  # Loads that a net reaches through buffers and inverters, each as kind
  # (port, partition or cell), name, inversion and stages passed
  proc reach { net } {
    set loads {}
    set seen  {}
    set queue [list [list $net 0 0]]
    while { [llength $queue] > 0 } {
      lassign [lindex $queue 0] net inverted stages
      set queue [lrange $queue 1 end]
      if { $net == "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" } {
          lappend loads [list port [$bterm getName] $inverted $stages]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
        if { [[$inst getMaster] isBlock] } {
          lappend loads [list partition $pin $inverted $stages]
        } elseif { [regexp {^(BUF|HB)} $master] } {
          lappend queue [list [[$inst findITerm Y] getNet] $inverted [expr { $stages + 1 }]]
        } elseif { [regexp {^(INV|CKINV)} $master] } {
          lappend queue [list [[$inst findITerm Y] getNet] [expr { !$inverted }] [expr { $stages + 1 }]]
        } else {
          lappend loads [list cell $pin $inverted $stages]
        }
      }
    }
    return $loads
  }

  # Where a net leads, if not to one load of the wanted kind and name without
  # a net inversion
  proc misled { loads kind name } {
    if { [llength $loads] == 1 && [lrange [lindex $loads 0] 0 2] == [list $kind $name 0] } {
      return ""
    }
    if { $loads == {} } {
      return "nothing"
    }
    return [join [lmap load $loads { expr { [lindex $load 2] ? "[lindex $load 1] inverted" : [lindex $load 1] } }] {, }]
  }

  # Bit k of a partition's scan ports runs from the top's scan_in to the
  # partition and back to the same bit of scan_out. A net inversion there
  # would break the rule that a chain inverts once per flop.
  set failures {}
  set deepest  0
  set bits     0
  set controls {}
  foreach control {scan_en test_mode} {
    set bterm [$block findBTerm $control]
    dict set controls $control [expr { $bterm == "NULL" ? {} : [lmap load [reach [$bterm getNet]] { lrange $load 0 2 }] }]
  }
  foreach {name first count} [dict get $target scan_bits] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend failures "$name is missing"
      continue
    }
    if { [$inst findITerm "scan_in\[[expr { $count - 1 }]\]"] == "NULL" || [$inst findITerm "scan_in\[$count\]"] != "NULL" } {
      lappend failures "$name does not have $count scan ports"
      continue
    }
    foreach control {scan_en test_mode} {
      if { [list partition $name/$control 0] ni [dict get $controls $control] } {
        lappend failures "$control does not reach $name/$control, or reaches it inverted"
      }
    }
    for { set index 0 } { $index < $count } { incr index } {
      set bit   [expr { $first + $index }]
      set bterm [$block findBTerm "scan_in\[$bit\]"]
      set loads [expr { $bterm == "NULL" ? {} : [reach [$bterm getNet]] }]
      set wrong [misled $loads partition "$name/scan_in\[$index\]"]
      if { $wrong != "" } {
        lappend failures "scan_in\[$bit\] reaches $wrong, expected $name/scan_in\[$index\]"
      }
      set deepest [tcl::mathfunc::max $deepest {*}[lmap load $loads { lindex $load 3 }]]

      set iterm [$inst findITerm "scan_out\[$index\]"]
      set loads [expr { $iterm == "NULL" ? {} : [reach [$iterm getNet]] }]
      set wrong [misled $loads port "scan_out\[$bit\]"]
      if { $wrong != "" } {
        lappend failures "$name/scan_out\[$index\] reaches $wrong, expected scan_out\[$bit\]"
      }
      set deepest [tcl::mathfunc::max $deepest {*}[lmap load $loads { lindex $load 3 }]]
      incr bits
    }
  }
  set partitions [expr { [llength [dict get $target scan_bits]] / 3 }]
  verdict wiring $failures "$bits scan bits to and from $partitions partitions through up to $deepest buffers,\
                            scan_en and test_mode to each"
}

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
# At the top, the partitions' bits join the chains in SCAN_CHAINS.
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set passed 0
foreach {name first count} [expr { [dict exists $target scan_bits] ? [dict get $target scan_bits] : {} }] {
  incr passed $count
}
if { $ports != [dict size $chains] + $passed } {
  lappend failures "$ports scan_in ports for [dict size $chains] chains in SCAN_CHAINS and $passed partition bits"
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
