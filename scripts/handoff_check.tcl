# ==============================================================================
# handoff_check.tcl  One hand-off folder against the netlist's ports
# ==============================================================================

set design  $::env(DESIGN_NAME)
set folder  $::env(HANDOFF_CHECK_DIR)
set netlist $::env(HANDOFF_NETLIST)
set kind    $::env(HANDOFF_KIND)
set corners {SS TT FF}
set modes   {func shift}
set edges   {north east south west}

set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

proc lines_of { path } {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}

proc finish { } {
  if { $::failures } {
    puts "HANDOFF FAIL: $::failures findings in $::folder"
    exit 1
  }
  puts "HANDOFF PASS: $::folder"
  exit 0
}

# ==============================================================================
# Files
# ==============================================================================

set files [list $design.gds $design.lef]
foreach corner $corners {
  lappend files ${design}_$corner.lib
}
if { $kind == "revision" } {
  lappend files $design.v
  foreach corner $corners {
    lappend files ${design}_$corner.spef
  }
  foreach mode $modes {
    lappend files ${design}_$mode.sdc
  }
  foreach edge $edges {
    lappend files ${design}_pins_$edge.csv
  }
}
foreach name $files {
  if { ![file exists $folder/$name] || [file size $folder/$name] == 0 } {
    fail "files: $name is missing or empty"
  }
}
if { ![file exists $netlist] } {
  fail "files: netlist $netlist is missing"
}
if { $failures } {
  finish
}

set file [open $folder/$design.gds rb]
binary scan [read $file 4] SS length record
close $file
if { $length != 6 || $record != 2 } {
  fail "gds: $design.gds does not begin with a GDSII header record"
}

# ==============================================================================
# Netlist
# ==============================================================================
# The netlist is linked against the libraries and partition views that the
# level was built with, and its ports are what every view must show.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $netlist
link_design $design

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "PASS netlist: $design links with [dict size $ports] ports"

# Names in one list and not in the other, with the first few of each
proc compare_names { label expected found } {
  set wanted {}
  foreach name $expected {
    dict set wanted $name 1
  }
  set present {}
  set extra {}
  foreach name $found {
    dict set present $name 1
    if { ![dict exists $wanted $name] } {
      lappend extra $name
    }
  }
  set missing {}
  foreach name $expected {
    if { ![dict exists $present $name] } {
      lappend missing $name
    }
  }
  if { [llength $missing] || [llength $extra] } {
    fail "$label: [llength $missing] missing ([lrange $missing 0 3]),\
          [llength $extra] unknown ([lrange $extra 0 3])"
  }
}

# A PASS line for a group of checks that found nothing
proc passed { before message } {
  if { $::failures == $before } {
    puts "PASS $message"
  }
}

# ==============================================================================
# Abstract
# ==============================================================================

set macro ""
set size  {}
set pin   ""
set section ""
set lef_pins {}
set obstructions {}
foreach line [lines_of $folder/$design.lef] {
  set words [string map {";" ""} $line]
  switch -- [lindex $words 0] {
    MACRO   { set macro [lindex $words 1] }
    SIZE    { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN     { set pin [lindex $words 1]; set section PIN; dict set lef_pins $pin {use SIGNAL layer ""} }
    OBS     { set section OBS }
    USE     { if { $section == "PIN" } { dict set lef_pins $pin use [lindex $words 1] } }
    LAYER {
      set layer [lindex $words 1]
      if { $section == "PIN" && [dict get $lef_pins $pin layer] == "" } {
        dict set lef_pins $pin layer $layer
      }
    }
    RECT {
      if { $section == "OBS" } {
        lappend obstructions [list $layer {*}[lrange $words 1 4]]
      }
    }
  }
}

set before $failures
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set width  [expr { $die_x1 - $die_x0 }]
set height [expr { $die_y1 - $die_y0 }]
if { $macro != $design } {
  fail "lef: macro $macro, expected $design"
}
if { [llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001 } {
  fail "lef: SIZE [join $size { BY }], the layout is $width by $height"
}
set signal_pins [dict keys [dict filter $lef_pins script {name pin} { expr { [dict get $pin use] ni {POWER GROUND} } }]]
set supply_uses [lmap pin [dict values $lef_pins] { dict get $pin use }]
if { "POWER" ni $supply_uses || "GROUND" ni $supply_uses } {
  fail "lef: no POWER or no GROUND pin"
}
compare_names "lef pins" [dict keys $ports] $signal_pins

# The keep-out holds no shape of the block below M8, which the specification
# leaves to the chip's power straps.
if { [info exists ::env(KEEPOUT_AREA)] } {
  lassign $::env(KEEPOUT_AREA) keep_x0 keep_y0 keep_x1 keep_y1
  foreach rect $obstructions {
    lassign $rect layer x0 y0 x1 y1
    if { $layer ni {M8 M9} && $x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1 } {
      fail "lef: obstruction on $layer ($x0 $y0 $x1 $y1) covers the keep-out"
    }
  }
}
passed $before "lef: $macro [join $size { by }] um, [llength $signal_pins] signal pins"

# ==============================================================================
# Liberty
# ==============================================================================
# Every port is a pin of each view, each clock pin carries its insertion
# delay, every output has a clock-to-output arc and every input a check. An
# input without a check must be held constant in the functional mode or reach
# no cell of the netlist.

proc has_load { name } {
  set block [ord::get_db_block]
  set term  [$block findBTerm $name]
  if { $term == "NULL" } {
    set term [$block findITerm $name]
  }
  if { $term == "NULL" || [$term getNet] == "NULL" } {
    return 0
  }
  set net [$term getNet]
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 }]
}

# Inputs held by case analysis in the functional mode have no arcs.
set held {}
if { $kind == "revision" } {
  set text [join [lines_of $folder/${design}_func.sdc] "\n"]
  foreach {-> names} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $text] {
    lappend held {*}$names
  }
}

set insertion {}
foreach corner $corners {
  set library ""
  set cells {}
  set lib_pins {}
  set pin ""
  set arc_type ""
  foreach line [lines_of $folder/${design}_$corner.lib] {
    if { [regexp {^library \(([^)]+)\)} $line -> name] } {
      set library $name
    } elseif { [regexp {^\s*cell \("?([^")]+)"?\)} $line -> name] } {
      lappend cells $name
    } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      dict set lib_pins $pin {direction "" clock 0 types {} related {}}
    } elseif { [regexp {^\s*bus\(} $line] } {
      set pin ""
    } elseif { $pin == "" } {
      continue
    } elseif { [regexp {^\s*direction : (\w+);} $line -> direction] } {
      dict set lib_pins $pin direction $direction
    } elseif { [regexp {^\s*clock : true;} $line] } {
      dict set lib_pins $pin clock 1
    } elseif { [regexp {^\s*related_pin : "([^"]+)";} $line -> name] } {
      dict update lib_pins $pin entry { dict lappend entry related $name }
    } elseif { [regexp {^\s*timing_type : (\w+);} $line -> arc_type] } {
      dict update lib_pins $pin entry { dict lappend entry types $arc_type }
    } elseif { $arc_type == "max_clock_tree_path" && [regexp {^\s*values\("([-0-9.]+)"\)} $line -> value] } {
      dict set insertion $pin $corner $value
      set arc_type ""
    }
  }

  set label "lib $corner"
  set before $failures
  if { $library != "${design}_$corner" || $cells != [list $design] } {
    fail "$label: library $library with cells $cells, expected ${design}_$corner with $design"
  }
  set supply [dict keys [dict filter $lef_pins script {name pin} { expr { [dict get $pin use] in {POWER GROUND} } }]]
  compare_names "$label pins" [concat [dict keys $ports] $supply] [dict keys $lib_pins]

  set clocks {}
  set checks 0
  set outputs 0
  set unread {}
  dict for {name pin} $lib_pins {
    if { $name in $supply || ![dict exists $ports $name] } {
      continue
    }
    set types [dict get $pin types]
    if { [dict get $pin clock] } {
      lappend clocks $name
      if { "min_clock_tree_path" ni $types || "max_clock_tree_path" ni $types } {
        fail "$label: clock pin $name has no insertion delay arcs"
      }
    } elseif { [dict get $pin direction] == "output" } {
      if { "rising_edge" ni $types && "falling_edge" ni $types } {
        fail "$label: output $name has no clock-to-output arc"
      }
      incr outputs
    } elseif { [lsearch -regexp $types {^(setup|hold)_}] >= 0 } {
      incr checks
    } elseif { $name in $held } {
      continue
    } elseif { [has_load $name] } {
      fail "$label: input $name has no setup or hold arc"
    } else {
      lappend unread $name
    }
  }
  if { ![llength $clocks] } {
    fail "$label: no clock pin"
  }
  passed $before "$label: clocks [lsort $clocks], $checks inputs with checks, $outputs outputs,\
        [llength $held] held inputs ($held) and [llength $unread] unread inputs ([lrange $unread 0 2]) without arcs"
  set lib_corner($corner) $lib_pins
}

# Insertion delay falls from the slow corner to the fast one, which a view
# written with another corner's libraries would break.
dict for {pin values} $insertion {
  if { ![dict exists $values SS] || ![dict exists $values TT] || ![dict exists $values FF]
       || !([dict get $values SS] > [dict get $values TT] && [dict get $values TT] > [dict get $values FF]) } {
    fail "lib corners: insertion delay of $pin is SS/TT/FF [join [dict values $values] /] ps, not falling"
  } else {
    puts "PASS lib corners: insertion delay of $pin [join [dict values $values] { / }] ps (SS / TT / FF, rising, latest)"
  }
}

if { $kind != "revision" } {
  finish
}

# ==============================================================================
# Parasitics
# ==============================================================================
# A driver without parasitics must drive no load, such as an unread input or
# a dummy clock load.

foreach corner $corners {
  set label "spef $corner"
  if { [catch { read_spef $folder/${design}_$corner.spef } message] } {
    fail "$label: $message"
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set skipped -1
  set partial -1
  regexp {Found (\d+) unannotated drivers} $annotation -> skipped
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if { $name == "" || [string match "Found *" $name] } {
      continue
    }
    if { [has_load $name] } {
      lappend loaded $name
    }
  }
  if { $skipped < 0 || $partial < 0 } {
    fail "$label: no annotation report"
  } elseif { [llength $loaded] || $partial } {
    fail "$label: [llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 3]), $partial partly annotated"
  } else {
    puts "PASS $label: read, every loaded driver annotated ($skipped unloaded drivers without parasitics)"
  }
}

# ==============================================================================
# Constraints
# ==============================================================================
# Each mode's file names every object concretely, so that it reads without
# the project's procedures, and defines a propagated clock on each clock pin
# of the views. The functional mode is also read whole, one mode being all
# that a session takes.

set lib_clocks [dict keys [dict filter $lib_corner(SS) script {name pin} { dict get $pin clock }]]
foreach mode $modes {
  set label "sdc $mode"
  set before $failures
  set text  [join [lines_of $folder/${design}_$mode.sdc] "\n"]
  set clock_ports {}
  foreach {-> name period port} [regexp -all -inline {create_clock -name (\S+) -period (\S+)[^\n\[]*\[get_ports \{([^\}]+)\}\]} $text] {
    dict set clock_ports $name $port
    if { $period <= 0 } {
      fail "$label: clock $name has period $period"
    }
  }
  compare_names "$label clocks" $lib_clocks [dict values $clock_ports]
  set propagated [regexp -all -inline {set_propagated_clock \[get_clocks \{([^\}]+)\}\]} $text]
  foreach name [dict keys $clock_ports] {
    if { [lsearch -exact $propagated $name] < 0 } {
      fail "$label: clock $name is not propagated"
    }
  }
  if { [regexp {(?n)at_mean_arrival|mean_clock_arrival|^\s*source\s} $text] } {
    fail "$label: calls the project's procedures"
  }

  array unset resolved
  set unresolved {}
  set objects 0
  foreach {-> kind names} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks) \{([^\}]+)\}\]} $text] {
    foreach name $names {
      if { [info exists resolved($kind,$name)] } {
        continue
      }
      incr objects
      if { $kind == "clocks" } {
        set resolved($kind,$name) [dict exists $clock_ports $name]
      } else {
        set resolved($kind,$name) [expr { [get_$kind -quiet $name] != "" }]
      }
      if { !$resolved($kind,$name) } {
        lappend unresolved "$kind $name"
      }
    }
  }
  if { [llength $unresolved] } {
    fail "$label: [llength $unresolved] objects not found, such as [lindex $unresolved 0]"
  }
  passed $before "$label: clocks [dict keys $clock_ports], $objects objects named,\
        [regexp -all -- {-reference_pin} $text] budgets from a reference pin"

  # The clock that the constraints give each port must be one that its arcs
  # in the views name.
  if { $mode == "func" } {
    set port_clocks {}
    foreach {-> clock names} [regexp -all -inline {set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\][^\n]*\[get_ports \{([^\}]+)\}\]} $text] {
      foreach port $names {
        if { [dict exists $clock_ports $clock] && [dict exists $lib_corner(SS) $port] } {
          dict lappend port_clocks $port [dict get $clock_ports $clock]
        }
      }
    }
    dict for {port sources} $port_clocks {
      set related [dict get $lib_corner(SS) $port related]
      set shared 0
      foreach source $sources {
        if { $source in $related } {
          set shared 1
        }
      }
      if { [llength $related] && !$shared } {
        fail "lib SS: $port is timed against [lsort -unique $related], the constraints name [lsort -unique $sources]"
      }
    }
    if { [catch { read_sdc $folder/${design}_$mode.sdc } message] } {
      fail "$label: $message"
    } else {
      puts "PASS $label: read whole, [llength [all_clocks]] clocks"
    }
  }
}

# ==============================================================================
# Pin order
# ==============================================================================

set listed {}
foreach edge $edges {
  set label "pins $edge"
  set before $failures
  set lines [lines_of $folder/${design}_pins_$edge.csv]
  if { [lindex $lines 0] != "name,layer,x,y" } {
    fail "$label: header [lindex $lines 0]"
  }
  set previous -1e9
  set count 0
  foreach line [lrange $lines 1 end] {
    lassign [split $line ","] name layer x y
    if { ![string is double -strict $x] || ![string is double -strict $y] } {
      fail "$label: unreadable line $line"
      continue
    }
    incr count
    lappend listed $name
    set position [expr { $edge in {north south} ? $x : $y }]
    set offset [expr { $edge == "north" ? abs($y - $die_y1) : $edge == "south" ? abs($y - $die_y0)
                       : $edge == "east" ? abs($x - $die_x1) : abs($x - $die_x0) }]
    if { $position < $previous } {
      fail "$label: $name at $position comes after $previous"
    }
    if { $offset > 0.5 } {
      fail "$label: $name at $x $y lies off the $edge edge"
    }
    if { [dict exists $lef_pins $name] && [dict get $lef_pins $name layer] != $layer } {
      fail "$label: $name on $layer, the abstract has [dict get $lef_pins $name layer]"
    }
    set previous $position
  }
  passed $before "$label: $count pins"
}
if { [llength $listed] != [llength [lsort -unique $listed]] } {
  fail "pins: a pin is listed twice"
}
compare_names "pins listed" [dict keys $ports] $listed

finish
