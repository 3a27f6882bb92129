# ==============================================================================
# top_probe.tcl  Probe F6, top side (runs/f6_view_output_drive.rst)
# ==============================================================================
# The top's final netlist and parasitics on its partitions' SS views, func
# constraints, as the top's sign-off times it. Environment: FLAT_LIBS (the SS
# cell libraries), VIEW_QUAD and VIEW_ENGINE (the views' Liberty),
# TOP_RESULTS (the top's results folder), FLAT_CONSTRAINTS (constraints/)
# and PROBE_OUT. Writes one line for each leaf load of a top net that a
# partition output drives: view pin, load pin, worst slew at the load and at
# the view pin (ps).
foreach library $::env(FLAT_LIBS) { read_liberty $library }
read_liberty $::env(VIEW_QUAD)
read_liberty $::env(VIEW_ENGINE)
read_verilog $::env(TOP_RESULTS)/6_final.v
link_design dunlin_ra
read_spef $::env(TOP_RESULTS)/6_final.spef
set ::env(SCAN_CONTROLS_FREE) 0
set ::clock_tree_built 1
source $::env(FLAT_CONSTRAINTS)/dunlin_ra_func.sdc
set_propagated_clock [all_clocks]
set out [open $::env(PROBE_OUT) w]
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] ni {lane_quad ra_engine} } { continue }
  foreach pin [get_pins [get_full_name $cell]/*] {
    if { [get_property $pin direction] ne "output" } { continue }
    set ds [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      if { [get_property $load direction] ne "input" } { continue }
      set s [expr { max([get_property $load slew_max_rise], [get_property $load slew_max_fall]) }]
      puts $out "[get_full_name $pin] [get_full_name $load] $s $ds"
    }
  }
}
close $out
puts "PROBE DONE"
