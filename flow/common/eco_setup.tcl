# ==============================================================================
# eco_setup.tcl  Buffers on the long wires of the routed setup misses, and
#                delay cells ahead of the routed hold misses
# ==============================================================================

# Repair after global routing sizes and buffers on estimated wires. Routed,
# a long net can come out slower than estimated, and where every cell on the
# path is already of the fastest flavor the Vt swaps of eco.tcl cannot mend
# it: in the B0 engine of run L4, output_take ran 92 um from u_output to
# u_decision, its far loads arrived 50 ps after its driver, and the gate
# behind them took 78 ps on the slow slope; the rd_adv outputs missed by
# 3.0 ps at SS, with +15.1 ps at global route.
#
# Here the routed database is extracted, and on each endpoint whose setup
# slack is under ECO_SETUP_MARGIN (ps) the net of the worst path with the
# longest wire delay is taken, when that delay exceeds ECO_SETUP_WIRE (ps).
# Its loads within ECO_SETUP_CLUSTER (um) of that path's load are to get a
# buffer halfway between the driver and them. The hold misses that the swaps
# leave get delay cells (below). This session writes that plan
# to 5_4_setup_plan.txt and leaves the database as it is: the extraction
# orders every wire of the block again (the router's path form, without the
# patch rectangles of the route), and a database written after it gave a GDS
# that lacked 6 nm at 12 segment ends of the database's wires in run L5
# (sign-off's gds/wires). eco_setup_apply.tcl carries the plan out on the
# routed database as read, and eco_slew_route.tcl routes the changed nets
# alone (ECO_ROUTE_STEM=5_4_setup). An empty plan leaves the database as it
# is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 2_floorplan.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach variable {ECO_SETUP_MARGIN ECO_SETUP_WIRE ECO_SETUP_CLUSTER ECO_SETUP_BUFFER
                  ECO_HOLD_MARGIN ECO_HOLD_GUARD ECO_HOLD_BUFFER} {
  if { ![info exists ::env($variable)] } {
    utl::error FLW 940 "$variable is not set."
  }
}

# ------------------------------------------------------------------------------
# Parasitics and constraints, as in the Vt swaps of eco.tcl
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_setup.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(CHECK_SDC_FILE)
set_propagated_clock [all_clocks]

utl::info FLW 941 "Routed database:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# ------------------------------------------------------------------------------
# Nets to buffer
# ------------------------------------------------------------------------------
# Times are in ps (the libraries' unit), distances in um.
set ends [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
            -group_path_count 1000 -endpoint_path_count 1]
utl::info FLW 942 "[llength $ends] endpoints under $::env(ECO_SETUP_MARGIN) ps of setup slack."

# Location of a pin in um
proc pin_xy { pin } {
  global block dbu
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" } {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  } else {
    set bterm [sta::sta_to_db_port [sta::pin_port $pin]]
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Net name -> {driver pin, load pin of the worst path}
set chosen [dict create]
foreach end $ends {
  set points [get_property $end points]
  set best_delay 0
  set best {}
  for { set index 1 } { $index < [llength $points] } { incr index } {
    set from [get_property [lindex $points [expr { $index - 1 }]] pin]
    set to   [get_property [lindex $points $index] pin]
    # A wire runs from an output pin to an input pin of another instance.
    if { [get_property $from direction] != "output" || [get_property $to direction] != "input" } {
      continue
    }
    set delay [expr { [get_property [lindex $points $index] arrival] -
                      [get_property [lindex $points [expr { $index - 1 }]] arrival] }]
    if { $delay > $best_delay } {
      set best_delay $delay
      set best [list $from $to]
    }
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  if { $best_delay <= $::env(ECO_SETUP_WIRE) } {
    utl::warn FLW 943 [format "%s: %.2f ps, longest wire delay %.1f ps, none to buffer." \
                         $endpoint [get_property $end slack] $best_delay]
    continue
  }
  lassign $best from to
  set net [get_full_name [get_nets -of_objects $from]]
  utl::info FLW 944 [format "%s: %.2f ps, wire of %s %.1f ps from %s to %s." $endpoint \
                       [get_property $end slack] $net $best_delay [get_full_name $from] [get_full_name $to]]
  if { ![dict exists $chosen $net] } {
    dict set chosen $net [list $from $to]
  }
}

# ------------------------------------------------------------------------------
# Hold misses
# ------------------------------------------------------------------------------
# The Vt swaps of eco.tcl slow a hold path only where a cell on it has a
# slower flavor and setup slack to spare, which an input whose path is its
# port buffer and the register may lack. Each register data pin whose hold
# slack is still under ECO_HOLD_MARGIN (ps) gets a delay cell
# (ECO_HOLD_BUFFER) of its own beside it, where its setup slack is at least
# ECO_HOLD_GUARD (ps). A pin without that setup slack, or on a net that gets
# a setup buffer, is reported and left.
set hold_ends [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                 -group_path_count 1000 -endpoint_path_count 1]
utl::info FLW 949 "[llength $hold_ends] endpoints under $::env(ECO_HOLD_MARGIN) ps of hold slack."
set held_pins {}
foreach end $hold_ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  if { [sta::sta_to_db_pin $pin] == "NULL" } {
    utl::warn FLW 950 [format "%s: hold %.2f ps at a port, left." $name [get_property $end slack]]
    continue
  }
  if { $setup == "INF" || $setup < $::env(ECO_HOLD_GUARD) } {
    utl::warn FLW 951 [format "%s: hold %.2f ps, setup %s ps, under the guard; left." \
                         $name [get_property $end slack] $setup]
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if { [dict exists $chosen $net] } {
    utl::warn FLW 952 "$name: its net $net gets a setup buffer; the hold miss is left."
    continue
  }
  utl::info FLW 953 [format "%s: hold %.2f ps, setup %.2f ps, a delay cell." \
                       $name [get_property $end slack] $setup]
  lappend held_pins [list $net $pin]
}

# ------------------------------------------------------------------------------
# Plan: one line a cell, "kind net x y load_pin..." (um), kind setup or hold
# ------------------------------------------------------------------------------
set stream [open $::env(RESULTS_DIR)/5_4_setup_plan.txt w]
foreach pair $held_pins {
  lassign $pair net pin
  lassign [pin_xy $pin] x y
  puts $stream [list hold $net [format %.3f $x] [format %.3f $y] [get_full_name $pin]]
}
dict for {net pair} $chosen {
  lassign $pair from to
  lassign [pin_xy $from] from_x from_y
  lassign [pin_xy $to] to_x to_y
  # The loads near the path's load move to the buffer, the rest stay.
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
    lassign [pin_xy $pin] x y
    if { abs($x - $to_x) + abs($y - $to_y) <= $::env(ECO_SETUP_CLUSTER) } {
      lappend loads [get_full_name $pin]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  set x [expr { ($from_x + $sum_x / [llength $loads]) / 2 }]
  set y [expr { ($from_y + $sum_y / [llength $loads]) / 2 }]
  puts $stream [list setup $net [format %.3f $x] [format %.3f $y] {*}$loads]
  utl::info FLW 947 [format "%s: a buffer at (%.2f, %.2f) for %d of its loads: %s." $net \
                       $x $y [llength $loads] [join $loads " "]]
}
close $stream
utl::info FLW 945 "[dict size $chosen] nets to buffer and [llength $held_pins] delay cells in the plan."
file delete $spef
