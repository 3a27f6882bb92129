# ==============================================================================
# clock_table.tcl  core_clk latency by tap, one corner of the final top
# ==============================================================================

# Reads the top's final netlist and parasitics with the partitions' views at
# one corner, and prints for each tap the trunk arrival at its pads, the pad
# delay, the arrival at the partition pin or register tap, and the partition's
# own latency to its boundary and to all of its registers from the file that
# its view's session wrote.
set corner  $::env(CLOCK_CORNER)
set results $::env(CLOCK_RESULTS)

suppress_msg 1212
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_verilog $results/6_final.v
link_design dunlin_ra
read_spef $results/6_final.spef
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc arrival { pin_name } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path == "NULL" } {
    error "$pin_name has no core_clk arrival"
  }
  return [expr { [$path arrival] * 1e12 }]
}

# Pads ahead of a tap buffer, from the tap back to the trunk
proc pads_ahead { tap } {
  set pads {}
  set pin [get_pins $tap/A]
  while { 1 } {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
    if { ![string match core_clk_pad_buffer_* $driver] } {
      break
    }
    lappend pads $driver
    set pin [get_pins $driver/A]
  }
  return $pads
}

proc latency_file { level } {
  set path $::env(CLOCK_VIEWS)/$level/final/${level}_$::env(CLOCK_VIEW_CORNER).latency
  set stream [open $path]
  set text [read $stream]
  close $stream
  regexp -line {^boundary\s+([0-9.]+)\s} $text -> boundary
  regexp -line {^registers\s+([0-9.]+)\s} $text -> registers
  return [list $boundary $registers]
}

puts [format "CLOCK %-6s %-10s %8s %8s %8s %8s %8s" corner tap trunk_ps pads_ps tap_ps boundary registers]
foreach cell [get_cells core_clk_tap_buffer_*] {
  set tap [get_full_name $cell]
  set target [string range $tap [string length core_clk_tap_buffer_] end]
  set pads [pads_ahead $tap]
  set trunk [arrival [expr { [llength $pads] ? "[lindex $pads end]/A" : "$tap/A" }]]
  set padded [expr { [arrival $tap/A] - $trunk }]
  set out [arrival $tap/Y]
  if { [string match u_* $target] } {
    set level [get_property [get_cells $target] ref_name]
    lassign [latency_file $level] boundary registers
    set boundary  [format %.1f [expr { $out + $boundary }]]
    set registers [format %.1f [expr { $out + $registers }]]
  } else {
    set values {}
    foreach pin [all_registers -clock_pins] {
      lappend values [arrival [get_full_name $pin]]
    }
    set boundary  -
    set registers [format %.1f [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
  }
  puts [format "CLOCK %-6s %-10s %8.1f %8.1f %8.1f %8s %8s" $corner $target $trunk $padded $out $boundary $registers]
}
