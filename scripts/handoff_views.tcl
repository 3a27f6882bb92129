# ==============================================================================
# handoff_views.tcl  One corner's hand-off views of a final layout
# ==============================================================================

# Only the corner in HANDOFF_CORNER is loaded. With several corners in one
# session, every view takes the slow clock-to-output and hides hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(HANDOFF_CORNER)
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules for all corners, so the three files
# hold the same values. The views are timed on the file as written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/${design}_$corner.spef
write_spef $spef
read_spef $spef
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The clock ports stay undriven, since the timing model would otherwise add
# the driving cell's delay to every arc. The partitions' constraints leave
# them out when CLOCK_PORTS_UNDRIVEN is set. The top's drive every input, so
# set_driving_cell passes over clock ports while the constraints are sourced.
set ::env(CLOCK_PORTS_UNDRIVEN) 1
set ::clock_tree_built 1
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell { args } {
  set data_ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set driven {}
  foreach port [lindex $args end] {
    if { [get_full_name $port] in $data_ports } {
      lappend driven $port
    }
  }
  constraints_set_driving_cell {*}[lrange $args 0 end-1] $driven
}
unset -nocomplain ::env(PORT_HOLD_MARGIN)
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

# The parasitics are read again after set_load, which is otherwise timed
# wrongly in this session.
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# The view carries the slew limits on its pins, as the partitions' views
# that the top was built on do (flow/common/view_transition.tcl).
source $::env(FLOW_DIR)/common/view_transition.tcl
limit_view_transition $out/${design}_$corner.lib $::env(VIEW_INPUT_TRANSITION) $::env(VIEW_OUTPUT_TRANSITION)

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# The port budgets count from the register pin nearest each clock's mean
# arrival, or from a partition's clock pin where the level holds no register
# of that clock. Times are rising edges in ps, early and late with the
# derates of the constraints.
proc arrival_line { label pin } {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [format "%-9s %-60s early %8.1f late %8.1f mean %8.1f" $label [get_full_name $pin] \
            $early $late [expr { ($early + $late) / 2.0 }]]
}

set block  [ord::get_db_block]
set report [open $out/${design}_clocks_$corner.rpt w]
puts $report "Clock arrivals of $design at $corner, from [file tail $::env(HANDOFF_ODB)]"
foreach clock [all_clocks] {
  set name    [get_name $clock]
  set measure [at_mean_arrival $name]
  if { [dict exists $measure -reference_pin] } {
    puts $report [format "CLOCK     %-9s mean over own registers %8.1f" $name [mean_clock_arrival $name]]
    puts $report [arrival_line REFERENCE [dict get $measure -reference_pin]]
  } else {
    puts $report [format "CLOCK     %-9s reaches no register of $design" $name]
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "" && [sta::is_clock $pin] } {
      puts $report [arrival_line TAP $pin]
    }
  }
}
puts $report ""
close $report
sta::redirect_file_append_begin $out/${design}_clocks_$corner.rpt
report_clock_latency -include_internal_latency
sta::redirect_file_end

utl::info FLW 991 "$corner views of $design written to $out."
if { $corner != "SS" } {
  exit
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The abstract claims every layer that the layout uses over the whole outline.
# A keep-out is cut from each layer on which the layout holds no shape there,
# so that the chip sees it free. Signal wires are kept out of it by the
# floorplan's routing obstructions, so the power straps are the only shapes
# to look for.
set lef $out/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

if { [info exists ::env(KEEPOUT_AREA)] } {
  lassign $::env(KEEPOUT_AREA) keep_x0 keep_y0 keep_x1 keep_y1
  set dbu [$block getDbUnitsPerMicron]
  set occupied {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMax] <= $keep_x0 * $dbu || [$box xMin] >= $keep_x1 * $dbu
             || [$box yMax] <= $keep_y0 * $dbu || [$box yMin] >= $keep_y1 * $dbu } {
          continue
        }
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          lappend occupied [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
          lappend occupied [[$box getTechLayer] getName]
        }
      }
    }
  }

  set file  [open $lef]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set section ""
  set layer   ""
  set edited  {}
  foreach line $lines {
    set words [string map {";" ""} $line]
    if { [lindex $words 0] == "OBS" } {
      set section OBS
    } elseif { $section == "OBS" && [lindex $words 0] == "LAYER" } {
      set layer [lindex $words 1]
    } elseif { $section == "OBS" && [lindex $words 0] == "RECT" && $layer ni $occupied } {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      set indent [string range $line 0 [expr { [string first RECT $line] - 1 }]]
      foreach rect [list \
          [list $x0 $y0 $keep_x0 $y1] \
          [list $keep_x1 $y0 $x1 $y1] \
          [list [expr { max($x0, $keep_x0) }] $y0 [expr { min($x1, $keep_x1) }] $keep_y0] \
          [list [expr { max($x0, $keep_x0) }] $keep_y1 [expr { min($x1, $keep_x1) }] $y1]] {
        lassign $rect left bottom right top
        if { $right > $left && $top > $bottom } {
          lappend edited "${indent}RECT  $left $bottom $right $top ;"
        }
      }
      continue
    } elseif { [lindex $words 0] == "END" && [llength $words] == 1 } {
      set section ""
    }
    lappend edited $line
  }
  set file [open $lef w]
  puts $file [join $edited "\n"]
  close $file
  utl::info FLW 992 "Keep-out $::env(KEEPOUT_AREA) left free below [lsort -unique $occupied]."
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v

# ------------------------------------------------------------------------------
# Pin order by edge
# ------------------------------------------------------------------------------
# North and south pins run from west to east, east and west pins from south
# to north, with centers in um.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach edge {north east south west} {
  set pins($edge) {}
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } else {
    utl::error FLW 993 "Pin [$bterm getName] lies on no edge of the die."
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend pins($edge) [list [$bterm getName] [[$shape getTechLayer] getName] \
                         [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
                         [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
foreach edge {north east south west} {
  set position [expr { $edge in {north south} ? 2 : 3 }]
  set file [open $out/${design}_pins_$edge.csv w]
  puts $file "name,layer,x,y"
  foreach pin [lsort -real -index $position [lsort -dictionary -index 0 $pins($edge)]] {
    lassign $pin name layer x y
    puts $file [format "%s,%s,%.3f,%.3f" $name $layer $x $y]
  }
  close $file
}
utl::info FLW 994 "Abstract, netlist and pin order of $design written to $out."
