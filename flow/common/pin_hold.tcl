# ==============================================================================
# pin_hold.tcl  Port buffers held at their pins through every legalization
# ==============================================================================

# From detailed placement on, a partition's port buffers stay on the sites
# beside their pins (flow/common/boundary_band.tcl). In
# trial T5 the tree's hold cells crowded the bands, and legalization moved
# port buffers up to 13 um from their pins (246 of the quad's 633 pins over
# the 5 um bound of specification 10.5). This script wraps detailed_placement
# and improve_placement for the rest of its stage: each call locks the port
# buffers first, so that the cells around them move instead, and frees them
# after. Placement seats the buffers on free sites beside their pins
# (seat_port_buffers in flow/common/boundary_band.tcl), and the stage that
# legalizes them first holds them too.
#
# Repair may widen a port buffer in place, and in trial T6, which locked them
# for the whole stage, a widened one stood over an edge tap and stopped the
# legalizer (DPL-0033). A buffer that leaves the core or overlaps a fixed cell
# or a buffer held before it is therefore left free for that call.

source $::env(FLOW_DIR)/common/boundary_band.tcl

namespace eval pin_hold {
  # Bin size for the overlap search, in um
  variable bin_um 5
}

# Bins (dbu) that a box covers
proc pin_hold::bins { box size } {
  lassign $box x0 y0 x1 y1
  set keys {}
  for { set i [expr { $x0 / $size }] } { $i <= ($x1 - 1) / $size } { incr i } {
    for { set j [expr { $y0 / $size }] } { $j <= ($y1 - 1) / $size } { incr j } {
      lappend keys "$i,$j"
    }
  }
  return $keys
}

proc pin_hold::inst_box { inst } {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_hold::overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }
}

# Locks the port buffers that can stand where they are; returns them
proc pin_hold::lock {} {
  variable bin_um
  set block [ord::get_db_block]
  set size  [expr { $bin_um * [$block getDbUnitsPerMicron] }]
  set core  [$block getCoreArea]

  set buffers [dict create]
  foreach bterm [$block getBTerms] {
    if { ![is_signal_port $bterm] } {
      continue
    }
    set buffer [port_buffer $bterm]
    if { $buffer != "NULL" && [$buffer getPlacementStatus] eq "PLACED" } {
      dict set buffers [$buffer getName] $buffer
    }
  }

  # fixed cells by bin
  set taken [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] || [dict exists $buffers [$inst getName]] } {
      continue
    }
    set box [pin_hold::inst_box $inst]
    foreach key [pin_hold::bins $box $size] {
      dict lappend taken $key $box
    }
  }

  set held {}
  set freed 0
  dict for {name buffer} $buffers {
    set box [pin_hold::inst_box $buffer]
    lassign $box x0 y0 x1 y1
    set clear [expr { $x0 >= [$core xMin] && $y0 >= [$core yMin] \
                        && $x1 <= [$core xMax] && $y1 <= [$core yMax] }]
    set keys [pin_hold::bins $box $size]
    foreach key $keys {
      if { !$clear || ![dict exists $taken $key] } {
        continue
      }
      foreach other [dict get $taken $key] {
        if { [pin_hold::overlaps $box $other] } {
          set clear 0
          break
        }
      }
    }
    if { !$clear } {
      incr freed
      continue
    }
    foreach key $keys {
      dict lappend taken $key $box
    }
    $buffer setPlacementStatus LOCKED
    lappend held $buffer
  }
  utl::info FLW 985 "[llength $held] port buffers held at their pins, $freed left free."
  return $held
}

proc pin_hold::release { held } {
  foreach buffer $held {
    $buffer setPlacementStatus PLACED
  }
}

# detailed_placement and improve_placement run with the port buffers held.
foreach command {detailed_placement improve_placement} {
  if { [info commands ::pin_hold::$command] ne "" } {
    continue
  }
  rename ::$command ::pin_hold::$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set held [pin_hold::lock]
    catch { pin_hold::COMMAND {*}$args } result options
    pin_hold::release $held
    return -options $options $result
  }]
}
utl::info FLW 984 "Port buffers are held at their pins in each detailed_placement and improve_placement."
