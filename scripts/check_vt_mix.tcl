# ==============================================================================
# check_vt_mix.tcl  Share of SLVT cells in a partition database
# ==============================================================================

set odb   $::env(CHECK_ODB)
set limit $::env(CHECK_SLVT_PERCENT)

if { ![string is double -strict $limit] } {
  error "SLVT limit '$limit' is not a number"
}
if { ![file readable $odb] } {
  error "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Count by threshold voltage
# ==============================================================================
# Taps, fill and decaps carry no logic and are counted apart, as are macros.
set counts  [dict create L 0 R 0 SL 0]
set areas   [dict create L 0.0 R 0.0 SL 0.0]
set skipped [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] } {
    dict incr skipped macro
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind] } {
    dict incr skipped [string tolower $kind]
  } elseif { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    dict incr counts $vt
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
    dict set areas $vt [expr { [dict get $areas $vt] + $area }]
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}

set total      [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
set total_area [expr { [dict get $areas L] + [dict get $areas R] + [dict get $areas SL] }]
if { [llength $unknown] > 0 } {
  puts "VT FAIL: [llength $unknown] cells of no known threshold voltage, first [lindex $unknown 0]"
  exit 1
}
if { $total == 0 } {
  puts "VT FAIL: no standard cells in $odb"
  exit 1
}

foreach vt {L R SL} {
  puts [format "%-4s %6d cells %5.1f%%  %8.1f um2 %5.1f%%" ${vt}VT [dict get $counts $vt] \
          [expr { 100.0 * [dict get $counts $vt] / $total }] [dict get $areas $vt] \
          [expr { 100.0 * [dict get $areas $vt] / $total_area }]]
}
puts "not counted: [join [lmap {kind count} $skipped { list $kind $count }] {, }]"

# ==============================================================================
# Verdict
# ==============================================================================
set share [expr { 100.0 * [dict get $counts SL] / $total }]
set figure [format "SLVT %d of %d cells, %.1f%% (limit %g%%, taps, fill, decaps and macros not counted)" \
              [dict get $counts SL] $total $share $limit]
if { $share > $limit } {
  puts "VT FAIL: $figure"
  exit 1
}
puts "VT PASS: $figure"
