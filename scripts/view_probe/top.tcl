# ==============================================================================
# top.tcl  View probe, the top's reading (scripts/view_probe/run.sh)
# ==============================================================================
# The top's final netlist and parasitics on its partitions' views of one
# corner, func constraints with the tree built, as the top's sign-off times
# it. Environment: PROBE_LIBS (the corner's cell libraries), PROBE_VIEWS (the
# partitions' Liberty views), PROBE_TOP (the top's results folder),
# PROBE_CONSTRAINTS (constraints/) and PROBE_OUT. Writes, in ps:
#   IN  pin setup_slack hold_slack slew        for every partition data input
#   OUT pin load load_slew pin_slew            for every leaf load of a
#                                              partition output's top net
foreach library $::env(PROBE_LIBS) { read_liberty $library }
foreach view $::env(PROBE_VIEWS) { read_liberty $view }
read_verilog $::env(PROBE_TOP)/6_final.v
link_design dunlin_ra
read_spef $::env(PROBE_TOP)/6_final.spef
set ::env(SCAN_CONTROLS_FREE) 0
set ::clock_tree_built 1
source $::env(PROBE_CONSTRAINTS)/dunlin_ra_func.sdc
set_propagated_clock [all_clocks]

proc worst_slew { pin } {
  expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }
}

set out [open $::env(PROBE_OUT) w]
set partitions 0
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] ni {lane_quad ra_engine} } { continue }
  incr partitions
  foreach pin [get_pins [get_full_name $cell]/*] {
    set name [get_full_name $pin]
    if { [string match *clk [lindex [split $name /] end]] } { continue }
    if { [get_property $pin direction] eq "input" } {
      puts $out "IN $name [get_property $pin slack_max] [get_property $pin slack_min] [worst_slew $pin]"
    } elseif { [get_property $pin direction] eq "output" } {
      set pin_slew [worst_slew $pin]
      foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if { [get_property $load direction] ne "input" } { continue }
        puts $out "OUT $name [get_full_name $load] [worst_slew $load] $pin_slew"
      }
    }
  }
}
close $out
if { $partitions == 0 } {
  puts "PROBE FAIL: no partition instance in the top"
  exit 1
}
puts "PROBE DONE top $partitions partitions"
