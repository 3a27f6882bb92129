# ==============================================================================
# clock_pads.tcl  Delay buffers ahead of a clock buffer
# ==============================================================================

# count BUFx2 cells between a clock net's driving buffer and its feed, beside
# the driver. They are named prefix_buffer_N on nets prefix_N, N going on from
# the highest number of the prefix in use.
proc pad_clock_driver { net count prefix } {
  set block  [ord::get_db_block]
  set number 0
  foreach inst [$block getInsts] {
    if { [regexp "^${prefix}_buffer_(\[0-9\]+)\$" [$inst getName] -> found] } {
      set number [expr { max($number, $found + 1) }]
    }
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set driver [[$net getFirstOutput] getInst]
  set input  [$driver findITerm A]
  set feed   [$input getNet]
  lassign [$driver getLocation] x y
  $input disconnect
  for {set i 0} {$i < $count} {incr i} {
    set pad_net [odb::dbNet_create $block ${prefix}_$number]
    $pad_net setSigType CLOCK
    set pad [odb::dbInst_create $block $master ${prefix}_buffer_$number]
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set feed $pad_net
    incr number
  }
  $input connect $feed
}
