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

# Remove the pad next to a clock net's driving buffer, made by
# pad_clock_driver with the given prefix: the buffer takes the pad's feed.
# Returns 1, or 0 where the buffer has no such pad.
proc remove_clock_pad { net prefix } {
  set block  [ord::get_db_block]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  set input [[$driver getInst] findITerm A]
  if { $input == "NULL" || [$input getNet] == "NULL" } {
    return 0
  }
  set pad_net [$input getNet]
  set source  [$pad_net getFirstOutput]
  if { $source == "NULL" || ![regexp "^${prefix}_buffer_\[0-9\]+\$" [[$source getInst] getName]] } {
    return 0
  }
  set pad  [$source getInst]
  set feed [[$pad findITerm A] getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  return 1
}
