# ==============================================================================
# check_targets_bad.tcl  Placed partition with a misplaced pin and split chain
# ==============================================================================

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Pin on the wrong edge
# ------------------------------------------------------------------------------
# rd_adv belongs on the east edge and moves to the middle of the north edge.
set middle [expr { [$die xMax] / 2.0 / $dbu }]
place_pin -pin_name rd_adv -layer M5 -location [list $middle [expr { [$die yMax] / double($dbu) }]] \
  -force_to_die_boundary

# ------------------------------------------------------------------------------
# Scan input on a neighbouring chain
# ------------------------------------------------------------------------------
# The first flop, by name, that another flop feeds directly takes its scan
# input from the last such flop that is not its own predecessor. Its own chain
# breaks and the other one forks.
set flops {}
foreach inst [$block getInsts] {
  set net [expr { [string match SDFH* [[$inst getMaster] getName]] ? [[$inst findITerm SI] getNet] : "NULL" }]
  if { $net != "NULL" } {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] == "QN" } {
        set source $iterm
      }
    }
    if { $source != "NULL" } {
      lappend flops [list [$inst getName] $inst]
    }
  }
}
if { [llength $flops] < 2 } {
  error "No scan flops fed by other flops in $::env(BAD_SOURCE)"
}
set flops  [lsort -dictionary -index 0 $flops]
set victim [lindex $flops 0 1]
set si     [$victim findITerm SI]
foreach flop [lreverse [lrange $flops 1 end]] {
  set donor [lindex $flop 1]
  if { [[$donor findITerm QN] getNet] != [$si getNet] } {
    break
  }
}
$si disconnect
$si connect [[$donor findITerm QN] getNet]
puts "Moved rd_adv to the north edge. [$victim getName]/SI now follows [$donor getName]."

write_db $::env(BAD_ODB)
