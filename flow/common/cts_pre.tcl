# ==============================================================================
# cts_pre.tcl  Memory pins readied for the tree, clock wires on M5
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, a thin layer's value. The
# tree is routed on M4 and above, so it is built with M5's figure.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. The memories' clock pins leave their nets here, and
# the post-tree step hangs each one on the register tree beside it. Hardened
# partitions at the top keep their clock pins.
set block [ord::get_db_block]
set ::memory_clocks {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] ni $::env(MEMORY_MASTERS) } {
    continue
  }
  set clock_pins {}
  foreach port [get_lib_pins */[$master getName]/*] {
    if { [get_property $port is_clock] } {
      lappend clock_pins [get_property $port name]
    }
  }

  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $pin ni $clock_pins || $net == "NULL" } {
      continue
    }
    lappend ::memory_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
    utl::info FLW 960 "[$inst getName]/$pin leaves [$net getName] for the tree build."
  }
}

# ------------------------------------------------------------------------------
# Tied memory inputs
# ------------------------------------------------------------------------------
# The floorplan gives every tied pin a tie cell of its own, and each of those
# nets then takes a track down the memory's channel. The pins of one memory
# that tie to the same value share one cell instead.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::env(MEMORY_MASTERS) } {
    continue
  }
  set shared [dict create]
  set merged 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set tie  [[$net getFirstOutput] getInst]
    set kind [[$tie getMaster] getName]
    if { ![string match TIE* $kind] } {
      continue
    }
    if { ![dict exists $shared $kind] } {
      dict set shared $kind $net
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $shared $kind]
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    incr merged
  }
  utl::info FLW 965 "[$inst getName]: $merged tied pins moved onto shared tie cells."
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every legalization of this stage leaves a partition's port buffers at
# their pins.
if { $::env(BOUNDARY_BANDS) } {
  source $::env(FLOW_DIR)/common/pin_hold.tcl
}
