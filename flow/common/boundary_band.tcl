# ==============================================================================
# boundary_band.tcl  Port buffers and boundary registers along their pins
# ==============================================================================

# BOUNDARY_BAND_FILL is the share of a band's area that its cells may take,
# and BOUNDARY_BAND_MIN its least depth in um.

# ------------------------------------------------------------------------------
# Pins and edges
# ------------------------------------------------------------------------------
# Edge of a pin and its location (dbu), from the die outline
proc pin_place { bterm } {
  set die [[ord::get_db_block] getDieArea]
  lassign [$bterm getFirstPinLocation] found x y
  set gaps [dict create \
    west  [expr { $x - [$die xMin] }] east  [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set edge west
  dict for {side gap} $gaps {
    if { $gap < [dict get $gaps $edge] } {
      set edge $side
    }
  }
  return [list $edge $x $y]
}

proc is_clock_port { bterm } {
  expr { [$bterm getSigType] == "CLOCK" || [string match *clk [$bterm getName]] }
}

proc is_signal_port { bterm } {
  expr { [$bterm getSigType] ni {POWER GROUND} && ![is_clock_port $bterm] }
}

proc is_repeater { inst } {
  string match {[BIH][UNB]*} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Cells at the pins
# ------------------------------------------------------------------------------
# The port buffer of a pin: the buffer that an input's net drives, or the
# one that drives an output's net
proc port_buffer { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" && [$iterm isInputSignal] } {
      return $inst
    }
    if { [$bterm getIoType] == "OUTPUT" && [$iterm isOutputSignal] } {
      return $inst
    }
  }
  return "NULL"
}

# Registers that a pin reaches through repeaters alone, at their data pins
proc pin_registers { bterm } {
  set registers {}
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return {}
  }
  if { [$bterm getIoType] == "OUTPUT" } {
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        return {}
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] isBlock] } {
        return {}
      }
      if { [[$inst getMaster] isSequential] } {
        return [list $inst]
      }
      if { ![is_repeater $inst] } {
        return {}
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
      if { $net == "NULL" } {
        return {}
      }
    }
    return {}
  }
  set pending [list $net]
  for {set depth 0} {$depth < 4 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        if { [[$inst getMaster] isSequential] } {
          if { $pin in {D SI} } {
            lappend registers $inst
          }
        } elseif { [is_repeater $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return $registers
}

# ------------------------------------------------------------------------------
# Moves into a band
# ------------------------------------------------------------------------------
# A cell goes to the given inset (dbu) from the core edge of a side, centred
# on the given coordinate along it.
proc into_band { inst side inset along } {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  switch $side {
    west  { set x [expr { [$core xMin] + $inset }] }
    east  { set x [expr { [$core xMax] - $inset - $width }] }
    south { set y [expr { [$core yMin] + $inset }] }
    north { set y [expr { [$core yMax] - $inset - $height }] }
  }
  if { $side in {west east} } {
    set y [expr { $along - $height / 2 }]
  } else {
    set x [expr { $along - $width / 2 }]
  }
  set x [expr { max([$core xMin], min($x, [$core xMax] - $width)) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - $height)) }]
  $inst setLocation $x $y
}

# Box (dbu) of a band: its depth from the core edge, over the span of its
# cells along the edge and 1 um past each end
proc band_box { side low high depth } {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set depth  [expr { round($depth) }]
  set from   [expr { $low - $micron }]
  set to     [expr { $high + $micron }]
  switch $side {
    west  { set box [list [$core xMin] $from [expr { [$core xMin] + $depth }] $to] }
    east  { set box [list [expr { [$core xMax] - $depth }] $from [$core xMax] $to] }
    south { set box [list $from [$core yMin] $to [expr { [$core yMin] + $depth }]] }
    north { set box [list $from [expr { [$core yMax] - $depth }] $to [$core yMax]] }
  }
  lassign $box x0 y0 x1 y1
  list [expr { max($x0, [$core xMin]) }] [expr { max($y0, [$core yMin]) }] \
    [expr { min($x1, [$core xMax]) }] [expr { min($y1, [$core yMax]) }]
}

# Placement blockages over the bands, which keep the rest of the partition
# out of them while it is placed again around their cells. Returns them.
proc reserve_bands {} {
  set block [ord::get_db_block]
  set reserved {}
  dict for {side box} $::band_boxes {
    lassign $box x0 y0 x1 y1
    lappend reserved [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  return $reserved
}

# Port buffers at their pins, and the registers behind them in a band along
# each edge. Returns the cells that moved.
proc place_boundary_bands {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set fill  $::env(BOUNDARY_BAND_FILL)
  set least [expr { $::env(BOUNDARY_BAND_MIN) * $dbu }]

  # cells of each edge
  set buffers   [dict create]
  set registers [dict create]
  set pins      [dict create]
  foreach bterm [$block getBTerms] {
    if { ![is_signal_port $bterm] } {
      continue
    }
    lassign [pin_place $bterm] side x y
    dict incr pins $side
    set along [expr { $side in {west east} ? $y : $x }]
    set buffer [port_buffer $bterm]
    if { $buffer != "NULL" } {
      dict set buffers [$buffer getName] [list $buffer $side $along]
    }
    foreach register [pin_registers $bterm] {
      dict lappend registers [$register getName] [list $register $side $along]
    }
  }

  # A register joins the band of the edge that holds most of its pins, at
  # their mean position along it.
  set band_cells [dict create]
  dict for {name places} $registers {
    set sides [dict create]
    foreach place $places {
      lassign $place register side along
      dict lappend sides $side $along
    }
    set best ""
    dict for {side list} $sides {
      if { $best eq "" || [llength $list] > [llength [dict get $sides $best]] } {
        set best $side
      }
    }
    set alongs [dict get $sides $best]
    dict set band_cells $name [list $register $best \
      [expr { round([tcl::mathop::+ {*}$alongs] / double([llength $alongs])) }]]
  }

  # depth of each band from the area that it holds along the pins' span
  set area  [dict create]
  set low   [dict create]
  set high  [dict create]
  dict for {name cell} [dict merge $buffers $band_cells] {
    lassign $cell inst side along
    set master [$inst getMaster]
    dict set area $side [expr { [dict exists $area $side] ? [dict get $area $side] : 0.0 }]
    dict set area $side [expr { [dict get $area $side] + double([$master getWidth]) * [$master getHeight] }]
    if { ![dict exists $low $side] || $along < [dict get $low $side] } {
      dict set low $side $along
    }
    if { ![dict exists $high $side] || $along > [dict get $high $side] } {
      dict set high $side $along
    }
  }
  set depths [dict create]
  set ::band_boxes [dict create]
  dict for {side total} $area {
    set span  [expr { max([dict get $high $side] - [dict get $low $side], 10 * $dbu) }]
    set depth [expr { max($least, $total / ($span * $fill)) }]
    dict set depths $side $depth
    dict set ::band_boxes $side [band_box $side [dict get $low $side] [dict get $high $side] $depth]
    set count 0
    dict for {name cell} $band_cells {
      if { [lindex $cell 1] eq $side } {
        incr count
      }
    }
    utl::info FLW 975 [format "band %s: %d pins over %.1f um, %d registers, %.1f um2, depth %.2f um" \
      $side [dict get $pins $side] [expr { $span / double($dbu) }] $count \
      [expr { $total / double($dbu * $dbu) }] [expr { $depth / double($dbu) }]]
  }

  # port buffers at their pins
  set moved {}
  dict for {name cell} $buffers {
    lassign $cell inst side along
    into_band $inst $side 0 $along
    lappend moved $inst
  }

  # Registers side by side across the band behind the port buffers, in the
  # order of their pins
  set ordered [lsort -integer -index 2 [dict values $band_cells]]
  set slot [dict create]
  foreach cell $ordered {
    lassign $cell inst side along
    set master [$inst getMaster]
    if { $side in {west east} } {
      set pitch  [$master getWidth]
      set offset [expr { $dbu / 2 }]
    } else {
      set pitch  [$master getHeight]
      set offset $pitch
    }
    set slots [expr { max(1, int(([dict get $depths $side] - $offset) / $pitch)) }]
    dict incr slot $side
    into_band $inst $side [expr { $offset + ([dict get $slot $side] % $slots) * $pitch }] $along
    lappend moved $inst
  }
  utl::info FLW 976 "[dict size $buffers] port buffers at their pins,\
    [dict size $band_cells] boundary registers in their bands."
  return $moved
}

# ------------------------------------------------------------------------------
# Buffers of scan inputs
# ------------------------------------------------------------------------------
# Scan inputs join their chains after the port buffers are placed, so they
# reach the first flop unbuffered. Each gets its buffer at the pin.
proc buffer_bare_inputs {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added  {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" || ![is_signal_port $bterm] } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] == 0 || [port_buffer $bterm] != "NULL" } {
      continue
    }
    set name     [string map {[ _ ] _} [$bterm getName]]
    set buffer   [odb::dbInst_create $block $master input_buffer_$name]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setPlacementStatus PLACED
    lassign [pin_place $bterm] side x y
    into_band $buffer $side 0 [expr { $side in {west east} ? $y : $x }]
    lappend added $buffer
  }
  utl::info FLW 977 "[llength $added] scan inputs buffered at their pins."
}

# ------------------------------------------------------------------------------
# Port buffers on free sites
# ------------------------------------------------------------------------------
# Once the rest is placed, each port buffer takes the free site nearest its
# pin, so that it is legal before the bands are legalized and stays there
# (flow/common/pin_hold.tcl). Where many pins crowd a corner, the legalizer
# had otherwise pushed their buffers behind the band's registers: in trial T7
# the engines kept 5 and 6 host_col_data buffers up to 6.6 um from their
# pins in the north-west corner, where 55 pins share about 5 x 7 um. Rows
# keep their taken intervals: the fixed cells first, then each buffer seated
# before. A buffer's cost is the distance from the middle of its site to its
# pin, over the rows within reach_um of the pin.
proc seat_port_buffers { reach_um } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr { $reach_um * $dbu }]
  set core  [$block getCoreArea]

  # rows by their lower edge: x range, site width, upper edge and orientation
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box yMax] \
      [$row getOrient]]
  }
  set ys [lsort -integer [dict keys $rows]]

  # intervals taken by fixed cells in each row
  set taken [dict create]
  foreach y $ys {
    dict set taken $y {}
  }
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    foreach y $ys {
      if { [$box yMin] < [lindex [dict get $rows $y] 3] && [$box yMax] > $y } {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set seated 0
  set worst  0
  set seen   [dict create]
  foreach bterm [$block getBTerms] {
    if { ![is_signal_port $bterm] } {
      continue
    }
    set buffer [port_buffer $bterm]
    if { $buffer == "NULL" || [dict exists $seen [$buffer getName]] } {
      continue
    }
    dict set seen [$buffer getName] 1
    lassign [$bterm getFirstPinLocation] found px py
    set px     [expr { max([$core xMin], min($px, [$core xMax])) }]
    set py     [expr { max([$core yMin], min($py, [$core yMax])) }]
    set master [$buffer getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]

    set best ""
    foreach y $ys {
      set dy [expr { abs($y + $height / 2 - $py) }]
      if { $dy > $reach } {
        continue
      }
      lassign [dict get $rows $y] x0 x1 site
      set target [expr { $x0 + (($px - $width / 2 - $x0) / $site) * $site }]
      # free gaps between the row's taken intervals
      set cursor $x0
      set gaps   {}
      foreach interval [lsort -integer -index 0 [dict get $taken $y]] {
        lassign $interval a b
        if { $a > $cursor } {
          lappend gaps [list $cursor $a]
        }
        set cursor [expr { max($cursor, $b) }]
      }
      if { $cursor < $x1 } {
        lappend gaps [list $cursor $x1]
      }
      foreach gap $gaps {
        lassign $gap g0 g1
        set low  [expr { $x0 + (($g0 - $x0 + $site - 1) / $site) * $site }]
        set high [expr { $x0 + (($g1 - $width - $x0) / $site) * $site }]
        if { $high < $low } {
          continue
        }
        set x    [expr { max($low, min($target, $high)) }]
        set cost [expr { abs($x + $width / 2 - $px) + $dy }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $x $y]
        }
      }
    }
    if { $best eq "" } {
      utl::warn FLW 978 "[$buffer getName]: no free site within $reach_um um of its pin."
      continue
    }
    lassign $best cost x y
    $buffer setOrient [lindex [dict get $rows $y] 4]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr { $x + $width }]]
    incr seated
    set worst [expr { max($worst, $cost) }]
  }
  utl::info FLW 979 [format "%d port buffers on free sites, the farthest %.1f um from its pin." \
    $seated [expr { $worst / double($dbu) }]]
}
