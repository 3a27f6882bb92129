# ==============================================================================
# eco_setup_apply.tcl  The setup buffers and hold delay cells of
#                      eco_setup.tcl's plan, placed
# ==============================================================================

# The routed database is read as the route left it (no extraction in this
# session, see eco_setup.tcl). Each line of 5_4_setup_plan.txt gives a kind,
# a net, a location (um) and the loads that move to a new cell there: an
# ECO_SETUP_BUFFER for kind setup, an ECO_HOLD_BUFFER for kind hold.
# The new cells are legalized with every other cell locked, and the changed
# nets lose their wires, for eco_slew_route.tcl to route them alone. With an
# empty plan the database is left as it is.

set plan $::env(RESULTS_DIR)/5_4_setup_plan.txt
if { ![file exists $plan] } {
  utl::error FLW 936 "$plan is missing: run eco_setup.tcl first."
}
set stream [open $plan]
set lines [lsearch -all -inline -not [split [read $stream] \n] ""]
close $stream
file delete $plan
# Files of an earlier round that did not finish are not routed again.
foreach suffix {_patched.odb .guide _nets.txt _listed.guide} {
  file delete $::env(RESULTS_DIR)/5_4_setup$suffix
}
if { [llength $lines] == 0 } {
  utl::info FLW 935 "No net to buffer; the routed database is left as it is."
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 2_floorplan.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

remove_fillers
# The platform bars the HB delay cells with its low-drive cells; the
# post-tree repair frees them too (flow/common/cts_post.tcl).
unset_dont_use [get_lib_cells */$::env(ECO_HOLD_BUFFER)]
set masters [dict create setup [lindex [get_lib_cells */$::env(ECO_SETUP_BUFFER)] 0] \
                         hold  [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]]
global_route -start_incremental
set new_insts {}
set nets [dict create]
foreach line $lines {
  set loads [lassign $line kind net x y]
  if { ![dict exists $masters $kind] } {
    utl::error FLW 933 "Plan line of unknown kind: $line"
  }
  set db_net [$block findNet $net]
  if { $db_net == "NULL" } {
    utl::error FLW 934 "Planned net $net is not in the block."
  }
  set wire [$db_net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  # The buffer takes the hierarchy of its loads into its name.
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [dict get $masters $kind] \
                                   -load_pins [get_pins $loads] -location [list $x $y] \
                                   -buffer_name eco_${kind}_buffer -net_name eco_${kind}_net]]
  if { $inst == "NULL" } {
    utl::error FLW 946 "No buffer was inserted on $net."
  }
  lappend new_insts $inst
  utl::info FLW 947 [format "%s: %s (%s) at (%.2f, %.2f) for %d of its loads." $net [$inst getName] \
                       $kind $x $y [llength $loads]]
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if { $other != "NULL" && [$other getSigType] == "SIGNAL" } {
      dict set nets [$other getName] $other
    }
  }
}

# The buffers are legalized with every other cell locked, so that only they
# move.
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  utl::info FLW 948 [format "%s legalized at (%.2f, %.2f)." [$inst getName] \
                       [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 939 "[dict size $nets] nets to route again: [join [dict keys $nets] { }]."
global_route -end_incremental

# The router of this version routes every net of a block again, which for
# the engine takes hours. eco_slew_route.tcl routes only these nets, with
# every other net held as special wiring, from the files written here.
write_guides $::env(RESULTS_DIR)/5_4_setup.guide
set stream [open $::env(RESULTS_DIR)/5_4_setup_nets.txt w]
puts $stream [join [dict keys $nets] \n]
close $stream
write_db $::env(RESULTS_DIR)/5_4_setup_patched.odb
