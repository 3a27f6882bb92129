# ==============================================================================
# report.tcl  Top logic column, cell spread and slow-corner timing
# ==============================================================================

# Partitions are timed by views of their placements, with ideal clocks, so
# every slack below is an estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 { box } {
  global dbu
  return [expr { ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu }]
}

proc to_dbu { values } {
  global dbu
  return [lmap value $values { expr { round($value * $dbu) } }]
}

proc inside { box x y } {
  lassign $box left bottom right top
  return [expr { $x >= $left && $x < $right && $y >= $bottom && $y < $top }]
}

# ------------------------------------------------------------------------------
# Top logic column
# ------------------------------------------------------------------------------
set column [to_dbu $::env(COLUMN_AREA)]

set row_area 0.0
lassign $column left bottom right top
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set width  [expr { min([$row_box xMax], $right) - max([$row_box xMin], $left) }]
  set height [expr { min([$row_box yMax], $top) - max([$row_box yMin], $bottom) }]
  if { $width > 0 && $height > 0 } {
    set row_area [expr { $row_area + $width * double($height) / $dbu / $dbu }]
  }
}

# Region of a cell, from the column and the partitions' outlines
set quad_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lane_quad" } {
    lappend quad_boxes [$inst getBBox]
  }
}
set engine_box [[$block findInst u_engine] getBBox]
set quads_bottom [tcl::mathfunc::min {*}[lmap box $quad_boxes { $box yMin }]]
set quads_top    [tcl::mathfunc::max {*}[lmap box $quad_boxes { $box yMax }]]
set quads_west   [tcl::mathfunc::min {*}[lmap box $quad_boxes { $box xMin }]]
set quads_east   [tcl::mathfunc::max {*}[lmap box $quad_boxes { $box xMax }]]

proc region { x y } {
  global column engine_box quads_bottom quads_top quads_west quads_east
  if { [inside $column $x $y] } {
    return "column"
  }
  if { $x >= [$engine_box xMin] && $x < [$engine_box xMax] } {
    return [expr { $y < [$engine_box yMin] ? "corridor" : "north strip" }]
  }
  if { $y >= $quads_top } {
    return "band above the quads"
  }
  if { $y < $quads_bottom } {
    return "strip under the quads"
  }
  if { $x < $quads_west || $x >= $quads_east } {
    return "west and east margins"
  }
  return "channels"
}

# Kind of a cell: its module, or taps, port buffers and other flow cells
proc kind { inst } {
  set name [$inst getName]
  if { [string match "TAPCELL*" [[$inst getMaster] getName]] } {
    return "taps and end caps"
  }
  if { [regexp {^(input|output)[0-9]+$} $name] } {
    return "port buffers"
  }
  set module [lindex [split $name "/"] 0]
  if { [regexp {^(u_[a-z_]+|g_config_channel)} $module -> prefix] } {
    return $prefix
  }
  return "other top cells"
}

set column_area 0.0
set regions [dict create]
set kinds   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set where [region $x $y]
  dict incr regions $where
  dict incr kinds "[kind $inst]|$where"
  if { $where == "column" } {
    set column_area [expr { $column_area + [area_um2 $box] }]
  }
}

puts [format "report: column rows            %8.1f um2" $row_area]
puts [format "report: column cell area       %8.1f um2 (taps included)" $column_area]
puts [format "report: column utilization     %8.1f %%" [expr { 100.0 * $column_area / $row_area }]]
dict for {where count} $regions {
  puts [format "report: cells in %-22s %6d" $where $count]
}
foreach key [lsort [dict keys $kinds]] {
  lassign [split $key "|"] kind where
  puts [format "report: %-20s %-22s %6d" $kind $where [dict get $kinds $key]]
}

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------
# Worst slack over all path groups
proc worst { args } {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args]
  if { [llength $paths] == 0 } {
    return "none"
  }
  set slacks [lmap path $paths { get_property $path slack }]
  return [format "%.1f ps" [tcl::mathfunc::min {*}$slacks]]
}

foreach clock [get_clocks *] {
  set name  [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -corner slow \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  puts [format "report: clock %-9s WNS %s  TNS %.1f ps  failing endpoints %d" \
          $name [worst -path_group $name] $tns [llength $paths]]
}

# The partitions' views hold setup checks, so all_registers counts them too.
set core_clock [get_clocks core_clk]
set rx_clocks  [get_clocks rx*_clk]
set partitions [get_cells {u_quad* u_engine}]
set registers  {}
foreach cell [all_registers -cells] {
  if { [get_property $cell ref_name] ni {lane_quad ra_engine} } {
    lappend registers $cell
  }
}
set port_in  [get_ports {mgmt_in_t* mgmt_out_tready host_col_ready}]
set port_out [get_ports {mgmt_in_tready mgmt_out_t* host_col_*}]

puts "report: core_clk to core_clk           [worst -from $core_clock -to $core_clock]"
puts "report: top register to top register   [worst -from $registers -to $registers]"
puts "report: top register to partition      [worst -from $registers -to $partitions]"
puts "report: partition to top register      [worst -from $partitions -to $registers]"
puts "report: partition to partition         [worst -from $partitions -to $partitions]"
puts "report: management and host port in    [worst -from $port_in]"
puts "report: top register to port out      [worst -from $registers -to $port_out]"
puts "report: partition to port out         [worst -from $partitions -to $port_out]"
puts "report: test_mode to port out         [worst -from [get_ports test_mode] -to $port_out]"
puts "report: rx clocks to core_clk          [worst -from $rx_clocks -to $core_clock]"
puts "report: core_clk to rx clocks          [worst -from $core_clock -to $rx_clocks]"

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -corner slow -from $core_clock -to $core_clock \
  -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -from $core_clock -to $core_clock \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
