# ==============================================================================
# flat_timing.tcl  Flat timing of the top and its partitions, one mode and corner
# ==============================================================================

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set constraints $::env(FLAT_CONSTRAINTS)
set work        $::env(FLAT_WORK)
set top         dunlin_ra

# The ASAP7 libraries hold timing groups on output pins, which OpenSTA reports
# one by one.
suppress_msg 1212
set failures {}

proc fail { reason } {
  global failures
  lappend failures $reason
  puts "CHECK FAIL $reason"
}

proc results { level } {
  return $::env(FLAT_RESULTS_$level)
}

# ==============================================================================
# Libraries and netlists
# ==============================================================================

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

foreach level [list $top lane_quad ra_engine] {
  read_verilog [results $level]/6_final.v
}
link_design $top

# Partition instances by their module
set partitions {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if { $module in {lane_quad ra_engine} } {
    if { ![get_property $cell is_hierarchical] } {
      fail "link: [get_full_name $cell] has no netlist for $module"
    }
    dict set partitions [get_full_name $cell] $module
  }
}
foreach module {lane_quad ra_engine} {
  if { $module ni [dict values $partitions] } {
    fail "link: no instance of $module in $top"
  }
}
puts "partitions: [dict keys $partitions]"
puts "instances: [llength [get_cells -hierarchical *]]"

# ==============================================================================
# Parasitics
# ==============================================================================
# OpenSTA keeps one network per net, under its highest name, so a partition's
# port net and the top net behind it overwrite each other and neither holds
# the whole wire. Each such net is therefore joined from both files at the
# partition pin and read last, in the top's scope.

# Words of a SPEF line, with escapes kept
proc fields { line } {
  return [regexp -all -inline {\S+} $line]
}

# Units of a SPEF header line, in farads or ohms
proc spef_unit { line } {
  lassign [fields $line] keyword value unit
  set scale [dict get {F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3} [string toupper $unit]]
  return [expr { $value * $scale }]
}

# Nets of a SPEF by section, with its name map and units. With "ports", the
# nets with a *P entry are kept. With "instances", the nets with an *I entry
# on one of the named instances.
proc spef_nets { file selection {instances {}} } {
  set spef [dict create names {} nets {} cap 1 res 1]
  set map {}
  set section ""
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    regexp {^\S*} $line first
    switch -- $first {
      *C_UNIT { dict set spef cap [spef_unit $line] }
      *R_UNIT { dict set spef res [spef_unit $line] }
      *NAME_MAP { set section names }
      *PORTS - *POWER_NETS - *GROUND_NETS { set section "" }
      *D_NET {
        set section conn
        lassign [fields $line] keyword name total
        set net [dict create total $total conn {} cap {} res {}]
        set keep 0
      }
      *CONN { set section conn }
      *CAP { set section cap }
      *RES { set section res }
      *END {
        if { $keep } {
          dict set spef nets $name $net
        }
        set section ""
      }
      default {
        if { $section eq "names" && $first ne "" } {
          dict set map $first [lindex [fields $line] 1]
        } elseif { $section eq "conn" && $first ne "" } {
          dict lappend net conn $line
          if { $selection eq "ports" && $first eq "*P" } {
            set keep 1
          } elseif { $selection eq "instances" && $first eq "*I" } {
            set instance [lindex [split [lindex [fields $line] 1] :] 0]
            if { [dict exists $map $instance] } {
              set instance [dict get $map $instance]
            }
            if { $instance in $instances } {
              set keep 1
            }
          }
        } elseif { $section in {cap res} && $first ne "" } {
          dict lappend net $section $line
        }
      }
    }
  }
  close $channel
  dict set spef names $map
  return $spef
}

# A node of the top, with the name map applied
proc top_node { node map } {
  set parts [split $node :]
  set name [lindex $parts 0]
  if { [dict exists $map $name] } {
    set name [dict get $map $name]
  }
  return [join [lreplace $parts 0 0 $name] :]
}

# A node of a partition, moved into the top's scope. The port node becomes
# the partition pin, where the top's side of the net ends. The partition's
# names are flat, so a divider in them is escaped.
proc partition_node { node instance map } {
  set node [top_node $node $map]
  if { [string first : $node] < 0 } {
    return $instance:$node
  }
  return $instance/[string map {/ \\/} [string map {\\/ /} $node]]
}

# Elements of a section, numbered afresh, with values scaled
proc spef_elements { lines scale node_proc args } {
  set elements {}
  foreach line $lines {
    set words [fields $line]
    set nodes [lmap node [lrange $words 1 end-1] { $node_proc $node {*}$args }]
    lappend elements [list $nodes [expr { [lindex $words end] * $scale }]]
  }
  return $elements
}

# Each top net at a partition pin, joined with the partition's port net
proc write_boundary_spef { file top_spef partitions spefs } {
  set top [spef_nets $top_spef instances [dict keys $partitions]]
  set top_map [dict get $top names]
  set top_cap [expr { [dict get $top cap] / 1e-12 }]
  set top_res [dict get $top res]
  set output [open $file w]
  puts $output [join {
    {*SPEF "ieee 1481-1999"} {*DESIGN "dunlin_ra"} {*DATE ""} {*VENDOR ""} {*PROGRAM "flat_timing.tcl"}
    {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :}
    {*BUS_DELIMITER []} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}
  } \n]\n
  set joined 0
  dict for {name net} [dict get $top nets] {
    set total [expr { [dict get $net total] * $top_cap }]
    set conn {}
    set caps [spef_elements [dict get $net cap] $top_cap top_node $top_map]
    set resistors [spef_elements [dict get $net res] $top_res top_node $top_map]
    foreach line [dict get $net conn] {
      set words [fields $line]
      set pin [top_node [lindex $words 1] $top_map]
      lassign [split $pin :] instance port
      if { [lindex $words 0] ne "*I" || ![dict exists $partitions $instance] } {
        lappend conn [join [lreplace $words 1 1 $pin]]
        continue
      }

      # partition side
      set spef [dict get $spefs [dict get $partitions $instance]]
      if { ![dict exists $spef ports $port] } {
        lappend ::bare_pins $pin
        continue
      }
      set map [dict get $spef names]
      set inner [dict get $spef nets [dict get $spef ports $port]]
      set cap [expr { [dict get $spef cap] / 1e-12 }]
      set res [dict get $spef res]
      set total [expr { $total + [dict get $inner total] * $cap }]
      foreach entry [dict get $inner conn] {
        set words [fields $entry]
        if { [lindex $words 0] eq "*I" } {
          lappend conn [join [lreplace $words 1 1 [partition_node [lindex $words 1] $instance $map]]]
        }
      }
      lappend caps {*}[spef_elements [dict get $inner cap] $cap partition_node $instance $map]
      lappend resistors {*}[spef_elements [dict get $inner res] $res partition_node $instance $map]
    }

    puts $output "*D_NET [top_node $name $top_map] $total\n*CONN\n[join $conn \n]\n*CAP"
    set index 0
    foreach element $caps {
      puts $output "[incr index] [join [lindex $element 0]] [lindex $element 1]"
    }
    puts $output "*RES"
    set index 0
    foreach element $resistors {
      puts $output "[incr index] [join [lindex $element 0]] [lindex $element 1]"
    }
    puts $output "*END\n"
    incr joined
  }
  close $output
  return $joined
}

set top_spef [results $top]/6_final.spef
read_spef $top_spef
dict for {instance module} $partitions {
  read_spef -path $instance [results $module]/6_final.spef
}

set spefs {}
foreach module [lsort -unique [dict values $partitions]] {
  set spef [spef_nets [results $module]/6_final.spef ports]
  set ports {}
  dict for {name net} [dict get $spef nets] {
    foreach line [dict get $net conn] {
      set words [fields $line]
      if { [lindex $words 0] eq "*P" } {
        dict set ports [top_node [lindex $words 1] [dict get $spef names]] $name
      }
    }
  }
  dict set spef ports $ports
  dict set spefs $module $spef
}
set bare_pins {}
set boundary_spef $work/boundary.spef
set joined [write_boundary_spef $boundary_spef $top_spef $partitions $spefs]
puts "boundary nets joined: $joined"
read_spef $boundary_spef
if { [llength $bare_pins] > 0 } {
  fail "parasitics: [llength $bare_pins] partition pins without a port net, first [lindex $bare_pins 0]"
}

# Every loaded driver has parasitics. A driver without a load, such as a
# spare input port or a dummy clock load, needs none.
report_parasitic_annotation -report_unannotated > $work/annotation.rpt
set channel [open $work/annotation.rpt]
set unannotated {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set objects [get_pins -quiet $name]
  if { [llength $objects] == 0 } {
    set objects [get_ports -quiet $name]
  }
  if { [llength $objects] == 0 } {
    fail "parasitics: unannotated driver $name not found"
  } elseif { [llength [get_fanout -from $objects -flat -pin_levels 1]] > 1 } {
    lappend unannotated $name
  }
}
close $channel
puts "PARASITICS unannotated [llength $unannotated]"
if { [llength $unannotated] > 0 } {
  fail "parasitics: [llength $unannotated] loaded nets unannotated, first [lindex $unannotated 0]"
}

# ==============================================================================
# Constraints
# ==============================================================================
# The top's constraints are read with the clock tree built, so that its port
# delays count from the mean clock arrival at all registers of the flat design.

if { $mode eq "func" } {
  set ::env(SCAN_CONTROLS_FREE) 0
}
set ::clock_tree_built 1

# A partition pin is no endpoint in the flat netlist, and OpenSTA matches no
# path to or from it. An exception that names one in -from or -to is given it
# as the first or last -through instead, which bounds the whole path across the
# pin, both halves together.
proc is_hierarchical_pin { object } {
  return [expr { [sta::object_type $object] eq "Pin" && [get_property $object is_hierarchical] }]
}

proc through_partition_pins { command arguments } {
  set before {}
  set after {}
  set kept {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { $word ni {-from -to} } {
      lappend kept $word
      continue
    }
    set pins {}
    set others {}
    foreach object [lindex $arguments [incr index]] {
      if { [is_hierarchical_pin $object] } {
        lappend pins $object
      } else {
        lappend others $object
      }
    }
    if { [llength $pins] > 0 && [llength $others] > 0 } {
      error "$command mixes partition pins with other objects in $word"
    }
    if { [llength $others] > 0 } {
      lappend kept $word $others
      continue
    }
    if { $word eq "-from" } {
      set before [list -through $pins]
    } else {
      set after [list -through $pins]
    }
    puts "$command $word [llength $pins] partition pins, such as [get_full_name [lindex $pins 0]], taken as -through"
  }
  set words [concat flat_$command $before $kept $after]
  eval $words
}

# OpenSTA reads every calling command as a list to find the line of an
# exception, so each command on the way down is kept a plain list.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command flat_$command
  proc $command { args } "through_partition_pins $command \$args"
}

source $constraints/${top}_$mode.sdc

# ------------------------------------------------------------------------------
# Partition constraints
# ------------------------------------------------------------------------------
# Each partition's constraints run in an interpreter of their own, which keeps
# the exceptions, case analysis and cell derates, and drops the clocks, port
# delays and port environment that the top and the netlist now supply. The
# kept commands are applied under each instance, a port becoming the
# partition pin and a clock the top clock that reaches that pin.

set partition_reader {
  set ::kept {}
  set ::dropped 0
  set ::clock_ports {}
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis} {
    proc $command { args } "lappend ::kept \[list $command {*}\$args\]"
  }
  foreach command {set_clock_uncertainty set_input_delay set_output_delay set_driving_cell
                   set_input_transition set_load} {
    proc $command { args } { incr ::dropped }
  }
  proc create_clock { args } {
    dict set ::clock_ports [lindex $args [lsearch $args -name]+1] [lrange [lindex $args end] 1 end]
    incr ::dropped
  }

  # The global derates are the top's own. A derate on cells is kept.
  proc set_timing_derate { args } {
    if { [lindex $args end 0] eq "library_cells" } {
      lappend ::kept [list set_timing_derate {*}$args]
    } else {
      incr ::dropped
    }
  }

  proc get_ports { patterns } { return [list partition_ports {*}$patterns] }
  proc get_clocks { patterns } { return [list partition_clocks {*}$patterns] }
  proc get_lib_cells { patterns } { return [list library_cells {*}$patterns] }
  proc all_inputs { args } { return [list partition_ports *] }
  proc all_outputs { args } { return [list partition_ports *] }
  proc at_mean_arrival { clock } { return [list -clock [list partition_clocks $clock]] }
  proc source { file } {
    if { $file ne $::budget_library } {
      error "partition constraints source $file"
    }
  }
  proc unknown { args } {
    error "partition constraints use [lindex $args 0], which has no flat reading"
  }
}

# The top clock whose source reaches a partition pin
proc top_clock { pin } {
  set sources [lmap startpoint [get_fanin -to $pin -flat -startpoints_only] { get_full_name $startpoint }]
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] in $sources } {
        lappend found $clock
      }
    }
  }
  if { [llength $found] != 1 } {
    error "[get_full_name $pin] is reached by [llength $found] top clocks"
  }
  return [lindex $found 0]
}

proc flat_objects { value instance clock_map } {
  switch -- [lindex $value 0] {
    partition_ports {
      return [get_pins [lmap port [lrange $value 1 end] { string cat $instance/ $port }]]
    }
    partition_clocks {
      return [lmap clock [lrange $value 1 end] { dict get $clock_map $clock }]
    }
    library_cells {
      return [get_lib_cells [lrange $value 1 end]]
    }
  }
  return $value
}

proc read_partition_constraints { instance file } {
  global partition_reader
  set reader [interp create]
  $reader eval [list set ::budget_library [file normalize /opt/signoff/sdc.tcl]]
  $reader eval $partition_reader
  set channel [open $file]
  $reader eval [read $channel]
  close $channel
  set kept [$reader eval { set ::kept }]
  set dropped [$reader eval { set ::dropped }]
  set clock_ports [$reader eval { set ::clock_ports }]
  interp delete $reader

  set clock_map {}
  dict for {clock ports} $clock_ports {
    set pin [get_pins $instance/[lindex $ports 0]]
    dict set clock_map $clock [top_clock $pin]
    lappend ::partition_clock_pins [get_full_name $pin]
  }
  foreach command $kept {
    puts "$instance: [join $command]"
    set words [lmap word $command { flat_objects $word $instance $clock_map }]
    eval $words
  }
  puts "$instance: [llength $kept] constraints kept, $dropped dropped from [file tail $file]"
}

set partition_clock_pins {}
dict for {instance module} $partitions {
  read_partition_constraints $instance $constraints/${module}_$mode.sdc
}
set_propagated_clock [all_clocks]

# ==============================================================================
# Timing
# ==============================================================================

proc ns { seconds } {
  return [format %.3f [expr { $seconds * 1e9 }]]
}

proc path_line { path_end } {
  set slack [sta::time_ui_sta [get_property $path_end slack]]
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  return "[ns $slack] $from -> $to"
}

# Pins of the partitions that carry data
set boundary_pins {}
foreach instance [dict keys $partitions] {
  foreach pin [get_pins $instance/*] {
    if { [get_full_name $pin] ni $partition_clock_pins } {
      lappend boundary_pins $pin
    }
  }
}

foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  puts "RESULT $mode $corner $check worst [ns $worst] tns [ns $total] violations $count"

  set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 4] {
    puts "PATH $mode $corner $check [path_line $path_end]"
  }

  # Worst path that crosses a partition pin
  set path_ends [find_timing_paths -through $boundary_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $path_ends] == 0 } {
    fail "$check: no path crosses a partition pin"
  } else {
    puts "BOUNDARY $mode $corner $check [path_line [lindex $path_ends 0]]"
  }
}

# ==============================================================================
# Slew at every pin
# ==============================================================================
# Each level's sign-off checks the slew on its own side of a partition pin
# alone, with the partition's inputs driven as its constraints drive them, so
# a top wire and the first cell behind the pin are judged together only here
# (record F5). Every pin of the flat design is held to the 320 ps of the
# libraries' max_transition, except pins on a net driven by a tie cell, which
# never switches.
set slew_limit 320
if { [sta::unit_suffix time] ne "s" || abs([sta::unit_scale time] - 1e-12) > 1e-15 } {
  fail "slew: the session's time unit is not ps"
}
set_max_transition $slew_limit [current_design]
set slew_report $work/max_slew.rpt
report_check_types -max_slew -violators -digits 1 > $slew_report

proc tied { pin_name } {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if { $net eq "" } {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -quiet -of_objects $driver]
    if { $cell ne "" && [string match TIE* [get_property $cell ref_name]] } {
      return 1
    }
  }
  return 0
}

set channel [open $slew_report]
set slew_lines [split [read $channel] "\n"]
close $channel
set slew_over 0
set slew_tied 0
set slew_worst 0
set slew_worst_pin none
foreach line $slew_lines {
  if { [regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^-+$} $line]
       || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] } {
    continue
  }
  if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin_name limit slew] } {
    fail "slew: unparsed line in $slew_report: $line"
    continue
  }
  if { [tied $pin_name] } {
    incr slew_tied
    continue
  }
  incr slew_over
  if { $slew > $slew_worst } {
    set slew_worst $slew
    set slew_worst_pin $pin_name
  }
  if { $slew_over <= 10 } {
    puts "SLEWPIN $mode $corner $pin_name $slew"
  }
}
if { $slew_over + $slew_tied != [sta::max_slew_violation_count] } {
  fail "slew: [expr { $slew_over + $slew_tied }] pins read from $slew_report, [sta::max_slew_violation_count] counted"
}
puts "MAXSLEW $mode $corner over $slew_over worst $slew_worst pin $slew_worst_pin limit $slew_limit tied $slew_tied"

# ==============================================================================
# core_clk skew between levels
# ==============================================================================
# Every register that launches into a partition pin is paired with every
# register that the pin reaches, along enabled arcs only. For each pair in
# different levels, the skew is the capture register's latest core_clk
# arrival less the launch register's.

proc level { instance } {
  set name [get_full_name $instance]
  foreach partition [dict keys $::partitions] {
    if { [string match $partition/* $name] } {
      return $partition
    }
  }
  return top
}

# Latest core_clk arrival at a register, empty for other clocks
proc core_arrival { instance } {
  global arrivals
  set name [get_full_name $instance]
  if { [dict exists $arrivals $name] } {
    return [dict get $arrivals $name]
  }
  set arrival ""
  foreach pin [get_pins -of_objects $instance] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { $clocks eq "core_clk" } {
      set vertex [lindex [$pin vertices] 0]
      set arrival [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    }
  }
  dict set arrivals $name $arrival
  return $arrival
}

# Earliest and latest arrival of each level among some registers
proc arrival_spread { instances } {
  set spread {}
  foreach instance $instances {
    set arrival [core_arrival $instance]
    if { $arrival eq "" } {
      continue
    }
    set key [level $instance]
    set name [get_full_name $instance]
    if { ![dict exists $spread $key] } {
      dict set spread $key [list $arrival $name $arrival $name]
      continue
    }
    lassign [dict get $spread $key] early early_name late late_name
    if { $arrival < $early } {
      dict set spread $key [list $arrival $name $late $late_name]
    } elseif { $arrival > $late } {
      dict set spread $key [list $early $early_name $arrival $name]
    }
  }
  return $spread
}

if { $mode eq "func" } {
  set arrivals {}
  set skews {}
  foreach pin $boundary_pins {
    set launch [arrival_spread [get_fanin -to $pin -flat -startpoints_only -only_cells -trace_arcs enabled]]
    set capture [arrival_spread [get_fanout -from $pin -flat -endpoints_only -only_cells -trace_arcs enabled]]
    dict for {from launch_spread} $launch {
      lassign $launch_spread launch_early launch_early_name launch_late launch_late_name
      dict for {to capture_spread} $capture {
        if { $from eq $to } {
          continue
        }
        lassign $capture_spread capture_early capture_early_name capture_late capture_late_name
        set candidates [list \
          [list [expr { $capture_late - $launch_early }] $launch_early_name $capture_late_name] \
          [list [expr { $capture_early - $launch_late }] $launch_late_name $capture_early_name]]
        foreach candidate $candidates {
          lassign $candidate skew launch_name capture_name
          set pair "$from -> $to"
          if { ![dict exists $skews $pair] || abs($skew) > abs([lindex [dict get $skews $pair] 0]) } {
            dict set skews $pair [list $skew $launch_name $capture_name [get_full_name $pin]]
          }
        }
      }
    }
  }
  if { [dict size $skews] == 0 } {
    fail "skew: no core_clk path between levels found"
  }
  dict for {pair worst} $skews {
    lassign $worst skew launch_name capture_name pin_name
    puts "SKEW $corner [format %.1f [expr { $skew * 1e12 }]] $pair $launch_name -> $capture_name through $pin_name"
  }
}

puts "FLAT DONE $mode $corner failures [llength $failures]"
