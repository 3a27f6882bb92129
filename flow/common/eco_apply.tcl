# ==============================================================================
# eco_apply.tcl  Listed Vt swaps applied to the routed database
# ==============================================================================

read_db $::env(RESULTS_DIR)/5_route.odb
set block  [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count  0
while { [gets $stream line] >= 0 } {
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 973 "Swap of $name to $master_name names no instance or master."
  }
  $inst swapMaster $master
  incr count
}
close $stream
utl::info FLW 974 "$count swaps applied."
write_db $::env(RESULTS_DIR)/5_route.odb
