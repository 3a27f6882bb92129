# ==============================================================================
# scan_replace.tcl  Replace plain flops by mux-scan flops
# ==============================================================================

# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both hold the inverse of
# D and drive it on QN, so the function keeps its polarity and the chains
# invert at each stage. The reset synchronizers map to DFFASRHQNx1, which no
# scan flop replaces, and stay out of the chains. SI stays open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $master_name -> size vt] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 910 "No scan flop for $master_name."
  }

  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

utl::info FLW 911 "Replaced $replaced flops by scan flops."
