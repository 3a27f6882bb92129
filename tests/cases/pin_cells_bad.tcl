# ==============================================================================
# pin_cells_bad.tcl  Partition with one port buffer far from its pin
# ==============================================================================

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Port buffer of rd_adv moved 20 um west
# ------------------------------------------------------------------------------
set net    [[$block findBTerm rd_adv] getNet]
set buffer "NULL"
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] } {
    set buffer [$iterm getInst]
  }
}
if { $buffer == "NULL" } {
  puts "rd_adv has no cell"
  exit 1
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr { $x - 20 * $dbu }] $y
puts "moved [$buffer getName] 20 um west"
write_db $::env(BAD_ODB)
