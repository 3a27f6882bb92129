# ==============================================================================
# flat_probe_tail.tcl  Probe F6, flat side (runs/f6_view_output_drive.rst)
# ==============================================================================
# Appended to the first 465 lines of scripts/flat_timing.tcl (libraries,
# netlists, joined parasitics and constraints), run with that script's
# environment and PROBE_OUT set:
#   sed -n 1,465p scripts/flat_timing.tcl > probe.tcl
#   cat runs/f6/flat_probe_tail.tcl >> probe.tcl
#   sta -no_init -no_splash -threads 1 -exit probe.tcl
# Writes one line for each leaf load of a top net that a partition output
# drives: partition pin, load pin, worst slew at the load (ps), leaf driver
# inside the partition and its slew (ps).
# Slew at every load of each top net that a partition output drives, and at
# the leaf driver inside the partition
set out [open $::env(PROBE_OUT) w]
foreach instance [dict keys $partitions] {
  foreach pin [get_pins $instance/*] {
    if { [get_property $pin direction] ne "output" } { continue }
    set name [get_full_name $pin]
    set drv_slew ""
    set drv_name ""
    # leaf driver: fanin start from the hierarchical pin through the net
    set leaf [get_fanin -to $pin -flat -pin_levels 1]
    foreach l $leaf {
      if { [get_property $l direction] eq "output" && ![get_property $l is_hierarchical] } {
        set drv_name [get_full_name $l]
        set drv_slew [expr { max([get_property $l slew_max_rise], [get_property $l slew_max_fall]) }]
      }
    }
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      if { [get_property $load direction] ne "input" } { continue }
      if { [get_property $load is_hierarchical] } { continue }
      set s [expr { max([get_property $load slew_max_rise], [get_property $load slew_max_fall]) }]
      puts $out "$name [get_full_name $load] $s $drv_name $drv_slew"
    }
  }
}
close $out
puts "PROBE DONE"
