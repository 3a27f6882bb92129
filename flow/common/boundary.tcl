# ==============================================================================
# boundary.tcl  Registers next to a partition's data pins
# ==============================================================================

# A boundary register takes a data input pin in its fan-in or reaches a data
# output pin. Clock, scan and test pins are left out, and the asynchronous
# reset. The core reset comes from a register of the top, so the registers
# that take it count. The timing graph must be built first.
proc is_data_port { port } {
  set name [get_full_name $port]
  foreach pattern {*clk rx_rst_n scan_* test_mode} {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# Registers are found from the timed paths through each pin, since the
# fan-in search of this OpenROAD build crashes on a port.
proc boundary_registers {} {
  set boundary {}
  foreach port [get_ports *] {
    if { ![is_data_port $port] } {
      continue
    }
    if { [get_property $port direction] == "input" } {
      set path_ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
      set side endpoint
    } else {
      set path_ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
                       -endpoint_path_count 100000 -unique_paths_to_endpoint]
      set side startpoint
    }
    foreach path_end $path_ends {
      set name [get_full_name [get_property $path_end $side]]
      set cut  [string last / $name]
      if { $cut > 0 } {
        dict set boundary [string range $name 0 [expr { $cut - 1 }]] 1
      }
    }
  }
  return $boundary
}
