# ==============================================================================
# placed_report.tcl  Area, cell mix and slow-corner timing of a placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Area and cells
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
set macro_area 0.0
set cell_area  0.0
set counts [dict create cells 0 flops 0 scan 0 gates 0 taps 0 buffers 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match "TAPCELL*" $name] } {
    dict incr counts taps
    set cell_area [expr { $cell_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  dict incr counts cells
  if { [regexp {^(DFF|SDF|ASYNC)} $name] } { dict incr counts flops }
  if { [string match "SDFH*" $name] } { dict incr counts scan }
  if { [string match "ICG*" $name] } { dict incr counts gates }
  if { [regexp {^(BUF|HB)} $name] } { dict incr counts buffers }
  switch -glob $name {
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set free_area [expr { $core_area - $macro_area }]
puts [format "report: core area          %10.1f um2" $core_area]
puts [format "report: macro area         %10.1f um2" $macro_area]
puts [format "report: cell area          %10.1f um2 (taps included)" $cell_area]
puts [format "report: utilization        %10.1f %% of the core outside macros" [expr { 100.0 * $cell_area / $free_area }]]
puts [format "report: utilization        %10.1f %% of the core, macros included" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
dict for {key value} $counts {
  puts [format "report: %-18s %10d" $key $value]
}
puts [format "report: SLVT share         %10.1f %%" [expr { 100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells]) }]]

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------
foreach clock [get_clocks *] {
  set name  [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -corner slow \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  set worst [find_timing_paths -path_group $name -path_delay max -corner slow]
  set wns [expr { [llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0 }]
  puts [format "report: clock %-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
          $name $wns $tns [llength $paths]]
}

# Worst five endpoints over all groups, and the worst register to register
# path, which shows what the ports' budgets leave aside.
set worst [find_timing_paths -path_delay max -corner slow -sort_by_slack \
             -group_path_count 5 -endpoint_path_count 1]
foreach path [lrange $worst 0 4] {
  puts [format "report: path %8.1f ps  %s -> %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
}
set internal [find_timing_paths -path_delay max -corner slow \
                -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach path $internal {
  puts [format "report: register to register WNS %8.1f ps  %s -> %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
}

foreach clock [get_clocks *] {
  report_checks -path_delay max -corner slow -path_group [get_name $clock] \
    -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
