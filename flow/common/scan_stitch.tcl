# ==============================================================================
# scan_stitch.tcl  Stitch scan chains by location, one clock a chain
# ==============================================================================

# SCAN_CHAINS lists, for each clock, the first and last index of its scan
# ports, for example "rx_clk 0 5 core_clk 6 7".

set block [ord::get_db_block]

proc attach { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Scan input nets, created for ports that the RTL leaves unread
proc scan_input_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 920 "No port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Hand a scan output port from its tie cell (and port buffer) to the chain.
proc drive_scan_output { block name net } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "No port $name."
  }
  set old_net [$bterm getNet]
  set driver "NULL"
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
  }
  if { $driver != "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
    set buffer [$driver getInst]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set tie_net [$input getNet]
    attach $input $net
  } else {
    # A tied port has no port buffer, and sign-off wants one between every
    # switching port and the logic. One is added at the port.
    set tie_net $old_net
    if { $old_net != "NULL" } {
      $bterm disconnect
    }
    set label    [string map {[ _ ] _} $name]
    set port_net [odb::dbNet_create $block ${label}_port]
    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${label}_buffer]
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  # Remove a tie cell that no longer drives anything.
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match "TIE*" [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# Location of a port's first pin (database units)
proc scan_output_location { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "No port $name."
  }
  lassign [$bterm getFirstPinLocation] found x y
  if { !$found } {
    utl::error FLW 927 "Port $name has no pin placed."
  }
  return [list $x $y]
}

set stitched 0
foreach {clock first last} $::env(SCAN_CHAINS) {
  set count [expr { $last - $first + 1 }]

  # scan flops of this clock, with their locations
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match "SDFH*" [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if { $total < $count } {
    utl::error FLW 922 "$clock has $total scan flops for $count chains."
  }

  # Columns of equal flop count, west to east, each walked south to north in
  # rows of 2 um that alternate in direction.
  set flops [lsort -integer -index 1 $flops]
  set band [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set start [expr { $chain * $total / $count }]
    set end   [expr { ($chain + 1) * $total / $count - 1 }]
    set rows [dict create]
    foreach flop [lrange $flops $start $end] {
      dict lappend rows [expr { [lindex $flop 2] / $band }] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set row_flops [lsort -integer -index 1 [dict get $rows $row]]
      if { !$forward } {
        set row_flops [lreverse $row_flops]
      }
      set forward [expr { !$forward }]
      foreach flop $row_flops {
        lappend order [lindex $flop 0]
      }
    }

    # The chain ends on its flop nearest to its scan output's pin, so that
    # the last flop's weak output drives a short wire to the port buffer.
    # Ending where the walk ends, a lane quad's core chain ran 116 um from
    # its last flop to the port buffer at the pin (262 ps of slew, 185 ps
    # from the clock pin to the wire's end), on the path that the flat
    # timing of records L4 and L5 failed across the top. The link from the
    # walk's end to the moved flop is a shift path alone. A chain must not
    # end on a synchronizer's first stage, whose output would then reach a
    # port, so those are passed over.
    set port [expr { $first + $chain }]
    lassign [scan_output_location $block "scan_out\[$port\]"] pin_x pin_y
    set tail -1
    set tail_distance 0
    for { set index 0 } { $index < [llength $order] } { incr index } {
      set flop [lindex $order $index]
      if { [string match "*stage1*" [$flop getName]] } {
        continue
      }
      lassign [$flop getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $tail < 0 || $distance < $tail_distance } {
        set tail $index
        set tail_distance $distance
      }
    }
    if { $tail < 0 } {
      utl::error FLW 923 "Chain $clock $port holds only synchronizer stages."
    }
    set last_flop [lindex $order $tail]
    set order [concat [lreplace $order $tail $tail] [list $last_flop]]
    set net [scan_input_net $block "scan_in\[$port\]"]
    foreach flop $order {
      attach [$flop findITerm SI] $net
      set net [[$flop findITerm QN] getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
    }
    drive_scan_output $block "scan_out\[$port\]" $net
    utl::info FLW 924 [format "Chain %d on %s: %d flops, the last %.1f um from its pin." $port $clock \
                         [llength $order] [expr { double($tail_distance) / [$block getDbUnitsPerMicron] }]]
    incr stitched [llength $order]
  }
}

# Every scan flop must be on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    incr scan_flops
    if { [[$inst findITerm SI] getNet] == "NULL" } {
      utl::error FLW 925 "Scan flop [$inst getName] is on no chain."
    }
  }
}
utl::info FLW 926 "Stitched $stitched of $scan_flops scan flops."
