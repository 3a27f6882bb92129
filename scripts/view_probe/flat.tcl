# ==============================================================================
# flat.tcl  View probe, the flat design's reading (scripts/view_probe/run.sh)
# ==============================================================================
# Sourced after the part of scripts/flat_timing.tcl that reads the libraries,
# netlists, joined parasitics and constraints (its 'partitions' dictionary
# names the partition instances). Writes, in ps:
#   IN  pin setup_slack hold_slack slew        worst over the cells that the
#                                              input's net reaches inside
#   OUT pin load load_slew driver driver_slew  for every leaf load of a
#                                              partition output's top net
proc worst_slew { pin } {
  expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }
}

set out [open $::env(PROBE_OUT) w]
foreach instance [dict keys $partitions] {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if { [string match *clk [lindex [split $name /] end]] } { continue }
    if { [get_property $pin direction] eq "input" } {
      set setup ""
      set hold  ""
      set slew  ""
      foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if { [get_property $load direction] ne "input" || [get_property $load is_hierarchical]
             || ![string match $instance/* [get_full_name $load]] } {
          continue
        }
        set load_setup [get_property $load slack_max]
        set load_hold  [get_property $load slack_min]
        set load_slew  [worst_slew $load]
        if { $setup eq "" || $load_setup < $setup } { set setup $load_setup }
        if { $hold eq "" || $load_hold < $hold } { set hold $load_hold }
        if { $slew eq "" || $load_slew > $slew } { set slew $load_slew }
      }
      if { $setup eq "" } {
        puts $out "IN $name none none none"
      } else {
        puts $out "IN $name $setup $hold $slew"
      }
    } elseif { [get_property $pin direction] eq "output" } {
      set driver_name ""
      set driver_slew ""
      foreach leaf [get_fanin -to $pin -flat -pin_levels 1] {
        if { [get_property $leaf direction] eq "output" && ![get_property $leaf is_hierarchical] } {
          set driver_name [get_full_name $leaf]
          set driver_slew [worst_slew $leaf]
        }
      }
      foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if { [get_property $load direction] ne "input" || [get_property $load is_hierarchical] } {
          continue
        }
        puts $out "OUT $name [get_full_name $load] [worst_slew $load] $driver_name $driver_slew"
      }
    }
  }
}
close $out
puts "PROBE DONE flat [dict size $partitions] partitions"
