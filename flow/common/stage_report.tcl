# ==============================================================================
# stage_report.tcl  Slack by corner, clock tree and Vt mix of a stage
# ==============================================================================

# Setup at the slow corner, hold at the fast one, in ps
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
utl::info FLW 970 [format "setup at slow: WNS %.1f ps, TNS %.1f ps" \
  [expr { [sta::worst_slack_scene $slow max] * 1e12 }] \
  [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e12 }]]
utl::info FLW 971 [format "hold at fast: WNS %.1f ps, TNS %.1f ps" \
  [expr { [sta::worst_slack_scene $fast min] * 1e12 }] \
  [expr { [sta::total_negative_slack_scene_cmd $fast min] * 1e12 }]]

# Clock tree
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow

# Vt mix, over logic cells only: taps, fill and decaps are left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    dict incr counts $vt
  }
}
set total [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
utl::info FLW 972 [format "Vt mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr { 100.0 * [dict get $counts L] / $total }] \
  [expr { 100.0 * [dict get $counts R] / $total }] \
  [expr { 100.0 * [dict get $counts SL] / $total }]]

report_design_area
