# ==============================================================================
# eco_slew.tcl  Slew repair on the routed database
# ==============================================================================

# Repair after global routing sizes the nets on estimated wires. Routed, a
# few long nets come out slower: the A0 engine of run L1 had 18 crossbar pins
# over the libraries' 320 ps at SS in sign-off (worst 340.8 ps, a BUFx5 with
# 39 loads whose own output was at 150 ps), where a driver's flavor changes
# little, since the wire is most of it. Here the routed database is
# extracted, repair_design buffers every net whose slew at the slow corner
# exceeds the limit less ECO_SLEW_MARGIN percent, the new buffers are
# legalized with every other cell locked, and the nets whose pins changed
# lose their wires, for eco_slew_route.tcl to route them alone. Without such
# a net the database is left as it is, and the stage ends.
#
# Not mended: this session writes its database after the extraction, which
# orders every wire of the block again and drops the route's patch
# rectangles; the setup repair of the ECO stage gave a GDS that lacked 6 nm
# at 12 wire ends so (run L5), and plans in one session and edits in
# another (flow/common/eco_setup.tcl and eco_setup_apply.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 2_floorplan.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics and constraints, as in the Vt swaps of eco.tcl
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_slew.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(CHECK_SDC_FILE)
set_propagated_clock [all_clocks]

proc slew_report { label } {
  utl::info FLW 960 "$label: [sta::max_slew_violation_count] max slew and\
    [sta::max_capacitance_violation_count] max capacitance violations."
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}
slew_report "Routed database"

# ------------------------------------------------------------------------------
# Nets over the target
# ------------------------------------------------------------------------------
# Signal nets whose slowest load pin is over the libraries' limit less
# ECO_SLEW_MARGIN percent, clock nets left out. Only these are repaired:
# repair_design would take every net of the block.
set limit  [sta::max_slew_check_limit]
set target [expr { $limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) }]
set over {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if { $db_net == "NULL" || [$db_net getSigType] != "SIGNAL" } {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if { [llength [lsearch -all -inline -not [lmap pin $pins { sta::is_clock $pin }] 0]] > 0 } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    # Macro pins are left out: the register file's view gives them no
    # limit, and a partition view's own input limit (150 ps) is the top's
    # repair before routing, not this target's.
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $target } {
      lappend over $net
      utl::info FLW 961 [format "%s: %.1f ps at %s, target %.1f ps." \
                           [$db_net getName] $slew [get_full_name $pin] $target]
      break
    }
  }
}
utl::info FLW 962 "[llength $over] nets over [expr { 100 - $::env(ECO_SLEW_MARGIN) }]% of the slew limit."
if { [llength $over] == 0 } {
  file delete $spef
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The resizer buffers a net along its Steiner tree on the estimated wires,
# which read faster than the routed ones, so a net over the target is
# repaired to the limit less ECO_SLEW_REPAIR percent.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
est::check_parasitics
foreach net $over {
  rsz::repair_net_cmd $net 0 $::env(ECO_SLEW_REPAIR) $::env(ECO_SLEW_REPAIR)
}

# New and resized cells are legalized with every other cell locked, so that
# only they move.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 963 "[llength $changed] cells added or resized."
if { [llength $changed] == 0 } {
  utl::warn FLW 966 "The repair changed no cell; the routed database is left as it is."
  file delete $spef
  exit
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets on the changed cells lose their wires and are routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 964 "[dict size $nets] nets to route again."
global_route -end_incremental

# The router of this version routes every net of a block again, which for
# the engine takes hours. eco_slew_route.tcl routes only these nets, with
# every other net held as special wiring, from the files written here.
write_guides $::env(RESULTS_DIR)/5_4_slew.guide
set stream [open $::env(RESULTS_DIR)/5_4_slew_nets.txt w]
puts $stream [join [dict keys $nets] \n]
close $stream
file delete $spef
write_db $::env(RESULTS_DIR)/5_4_slew_patched.odb
