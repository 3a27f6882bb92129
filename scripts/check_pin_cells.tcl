# ==============================================================================
# check_pin_cells.tcl  Distance from each partition pin to its cell
# ==============================================================================
# CHECK_ODB names the layout and CHECK_PIN_REACH the bound in um. The first
# cell of an input is every cell on its net, and of an output its driver.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach $::env(CHECK_PIN_REACH)

# ------------------------------------------------------------------------------
# Distances
# ------------------------------------------------------------------------------
set rows   {}
set failed 0
set pins   0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND CLOCK} || [string match *clk $name] } {
    continue
  }
  incr pins
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] placed pin_x pin_y
  if { !$placed || $net == "NULL" } {
    puts "FAIL $name: unplaced or unconnected"
    incr failed
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if { [$bterm getIoType] == "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal] } {
      lappend cells $iterm
    }
  }
  if { [llength $cells] == 0 } {
    puts "FAIL $name: no cell on its net [$net getName]"
    incr failed
    continue
  }
  set worst 0.0
  set cell  ""
  foreach iterm $cells {
    lassign [$iterm getAvgXY] found x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
    if { $distance >= $worst } {
      set worst $distance
      set cell  [[$iterm getInst] getName]
    }
  }
  lappend rows [list $name $cell $worst]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set rows [lsort -real -decreasing -index 2 $rows]
set over_ten 0
foreach row $rows {
  lassign $row name cell distance
  if { $distance > 10.0 } {
    incr over_ten
  }
  if { $distance > $reach } {
    puts [format "FAIL %s: %s at %.1f um" $name $cell $distance]
    incr failed
  }
}
foreach row [lrange $rows 0 4] {
  lassign $row name cell distance
  puts [format "worst %s: %s at %.1f um" $name $cell $distance]
}
if { [llength $rows] == 0 } {
  puts "PIN FAIL: no data pin found"
  exit 1
}
set worst [lindex $rows 0 2]
if { $failed > 0 } {
  puts [format "PIN FAIL: %d of %d pins over %.1f um, worst %.1f um, %d over 10 um" \
    $failed $pins $reach $worst $over_ten]
  exit 1
}
puts [format "PIN PASS: %d pins within %.1f um, worst %.1f um, %d over 10 um" \
  $pins $reach $worst $over_ten]
