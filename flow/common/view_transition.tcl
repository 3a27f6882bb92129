# ==============================================================================
# view_transition.tcl  Slew limits on the pins of a level's timing view
# ==============================================================================

# The setup and hold arcs that write_timing_model gives an input pin are
# scalars, taken with the pin driven as the level's constraints drive it
# (BUFx4_ASAP7_75t_L, about 25 ps at the pin). A slower edge at the pin makes
# the first cell inside slower than the arc says. A view whose pins carry no
# slew limit also lets the top leave a long wire bare on either side of a
# partition pin, since the top's repair judges a net by the limits of its
# driver and its loads: in trial E4 the flat design carried 93 (B0) and 104
# (A0) pins over the libraries' 320 ps at the slow corner, up to 463 ps
# (record F5). Each input pin of a view therefore carries the slew budget as
# its max_transition, and each output pin the 320 ps that every output of the
# libraries carries, so that the top's repair and sign-off's slew check hold
# both. The flat timing times the real edge and checks the slew at every pin.

# Adds "max_transition : LIMIT;" to every input and every output pin and bus
# of a Liberty file written by write_timing_model, in the file's time unit.
proc limit_view_transition { file input_limit output_limit } {
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel

  set kept {}
  set limited [dict create input 0 output 0]
  foreach line $lines {
    lappend kept $line
    if { [regexp {^(\s*)direction : (input|output);\s*$} $line -> indent direction] } {
      set limit [expr { $direction eq "input" ? $input_limit : $output_limit }]
      lappend kept "${indent}max_transition : $limit;"
      dict incr limited $direction
    }
  }
  if { [dict get $limited input] == 0 || [dict get $limited output] == 0 } {
    error "view_transition: no input or no output pin found in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  utl::info FLW 981 "[dict get $limited input] input pins and buses of [file tail $file]\
    limited to $input_limit, [dict get $limited output] outputs to $output_limit."
}
