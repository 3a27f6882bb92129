# ==============================================================================
# check_scan_netlist.tcl  Netlist, harness and chain table for shift simulation
# ==============================================================================

set level  $::env(CHECK_LEVEL)
set odb    $::env(CHECK_ODB)
set out    $::env(CHECK_OUT)
set config [file normalize [file join [file dirname [info script]] .. flow $level config.mk]]

if { ![file readable $odb] } {
  error "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]
file mkdir $out
write_verilog $out/netlist.v

# ==============================================================================
# Chains by clock
# ==============================================================================
# SCAN_CHAINS gives each clock with its first and last scan port.
set chain_setting ""
set channel [open $config]
foreach line [split [read $channel] \n] {
  regexp {^\s*(?:export\s+)?SCAN_CHAINS\s*[:?]?=(.*)} $line -> chain_setting
}
close $channel
set chain_setting [string trim $chain_setting]
if { $chain_setting == "" || [llength $chain_setting] % 3 != 0 } {
  error "SCAN_CHAINS in $config is missing or not a list of clock, first, last"
}

# Clock port behind a flop's clock pin, through buffers and clock gates
proc clock_source { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return none
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return "none ($master)"
    }
  }
  return none
}

set flops [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict incr flops [clock_source [[$inst findITerm CLK] getNet]]
  }
}
foreach {source count} $flops {
  puts "scan flops on $source: $count"
}

# The stitch gives the chains of one clock equal shares of its flops, in port
# order, so the expected length follows from the count alone and not from the
# SI wiring that the simulation is to test.
set chain_clocks [lmap {clock first last} $chain_setting { set clock }]
dict for {source count} $flops {
  if { $source ni $chain_clocks } {
    error "$count scan flops on $source, which SCAN_CHAINS does not name"
  }
}

set clock_codes {core_clk 0 rx_clk 1}
set table  [open $out/chains.txt w]
set chains 0
foreach {clock first last} $chain_setting {
  if { ![dict exists $flops $clock] || ![dict exists $clock_codes $clock] } {
    error "no scan flop is clocked by $clock, or the bench has no such clock"
  }
  set total [dict get $flops $clock]
  set count [expr { $last - $first + 1 }]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set length [expr { ($chain + 1) * $total / $count - $chain * $total / $count }]
    puts $table "[expr { $first + $chain }] [dict get $clock_codes $clock] $length"
    incr chains
  }
}
close $table

# ==============================================================================
# Harness
# ==============================================================================
# Shift mode: both scan controls high, resets released, every other input 0.
set widths     [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bit  -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  dict set directions $name [$bterm getIoType]
  if { ![dict exists $widths $name] || $bit + 1 > [dict get $widths $name] } {
    dict set widths $name [expr { $bit + 1 }]
  }
}

set connections {}
dict for {name direction} $directions {
  set width [dict get $widths $name]
  switch -glob -- $name {
    rx_clk    { set signal rx_clk }
    core_clk  { set signal core_clk }
    scan_en   { set signal 1'b1 }
    test_mode { set signal 1'b1 }
    *rst_n    { set signal 1'b1 }
    scan_in   { set signal "scan_in\[[expr { $width - 1 }]:0\]" }
    scan_out  { set signal "scan_out\[[expr { $width - 1 }]:0\]" }
    default   { set signal [expr { $direction == "INPUT" ? "'0" : "" }] }
  }
  lappend connections "    .$name ($signal)"
}

set harness [open $out/harness.v w]
puts $harness "module scan_harness (input rx_clk, input core_clk, input \[63:0\] scan_in, output \[63:0\] scan_out);"
puts $harness "  [$block getName] dut ("
puts $harness [join [lsort $connections] ",\n"]
puts $harness "  );"
puts $harness "endmodule"
close $harness

# ==============================================================================
# Partitions at the top
# ==============================================================================
# At the top, the scan bits missing from SCAN_CHAINS pass to the partitions,
# which stand here as empty modules. Their chains are shifted at partition
# level, so each such bit must lead straight to a partition pin.
proc partition_pin { net } {
  for { set queue [list $net] } { [llength $queue] > 0 } { set queue [lrange $queue 1 end] } {
    set net [lindex $queue 0]
    foreach iterm [expr { $net == "NULL" ? {} : [$net getITerms] }] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]] } {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set scan_width [expr { [dict exists $widths scan_in] ? [dict get $widths scan_in] : 0 }]
set passed     {}
for { set bit 0 } { $bit < $scan_width } { incr bit } {
  set own 0
  foreach {clock first last} $chain_setting {
    set own [expr { $own || ($bit >= $first && $bit <= $last) }]
  }
  if { $own } {
    continue
  }
  set pin [partition_pin [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  if { $pin == "" } {
    error "scan_in\[$bit\] is in no chain of SCAN_CHAINS and reaches no partition"
  }
  lappend passed $bit
}
if { $scan_width == 0 || $scan_width != $chains + [llength $passed] } {
  error "SCAN_CHAINS names $chains chains for the $scan_width scan_in ports of [$block getName]"
}
if { $passed != {} } {
  puts "partition bits [lindex $passed 0] to [lindex $passed end]: not shifted here. Each partition shifts\
        its own chains at its own level, and check_targets follows these bits from the top ports to the\
        partition pins and back."
}

# A partition is a block with scan ports. Memories keep their models.
set stubs   [open $out/partitions.v w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $masters && [$master findMTerm "scan_in\[0\]"] != "NULL" } {
    lappend masters [$master getName]
    set ports [dict create]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set name [$mterm getName]
      set bit  -1
      regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
      set direction [string tolower [$mterm getIoType]]
      if { ![dict exists $ports $name] || $bit + 1 > [lindex [dict get $ports $name] 1] } {
        dict set ports $name [list $direction [expr { $bit + 1 }]]
      }
    }
    set lines {}
    dict for {name port} $ports {
      lassign $port direction size
      lappend lines [format "  %-6s %-10s %s" $direction [expr { $size > 0 ? "\[[expr { $size - 1 }]:0\]" : "" }] $name]
    }
    puts $stubs "module [$master getName] ("
    puts $stubs [join $lines ",\n"]
    puts $stubs ");"
    puts $stubs "endmodule\n"
  }
}
close $stubs
