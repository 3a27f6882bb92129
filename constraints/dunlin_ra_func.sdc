# ============================================================================
# dunlin_ra_func.sdc  Top-level constraints, functional mode
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx0_clk  -period 2560 [get_ports rx0_clk]
create_clock -name rx1_clk  -period 2560 [get_ports rx1_clk]
create_clock -name rx2_clk  -period 2560 [get_ports rx2_clk]
create_clock -name rx3_clk  -period 2560 [get_ports rx3_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks rx*_clk]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan_en and test_mode low. The flow sets
# SCAN_CONTROLS_FREE to 1 so that the shift paths are repaired at the
# functional clocks, which also closes the slower shift mode.
if {![info exists ::env(SCAN_CONTROLS_FREE)] || !$::env(SCAN_CONTROLS_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the registers, so they are
# sourced again once the clock tree is built.

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# The top holds no rx register, so each rx clock has no mean arrival here.
# The lane data travels from the PMA quad with its clock, so once the tree is
# built the rx budgets count from the rx clock at the quad's pin instead of
# the ideal clock at the west port. Read flat, the quads' own registers give
# the mean arrival, and the pin is left alone.
foreach quad {0 1 2 3} {
  set rx_arrival($quad) [at_mean_arrival rx${quad}_clk]
  if {[info exists ::clock_tree_built] && $::clock_tree_built
      && [llength $rx_arrival($quad)] == 2} {
    lappend rx_arrival($quad) -reference_pin [get_pins u_quad${quad}/rx_clk]
  }
}

# Lane quads, from the abutting PMA quads
foreach quad {0 1 2 3} {
  set_input_delay {*}$rx_arrival($quad) -max 1000 [get_ports rx${quad}_data*]
  set_input_delay {*}$rx_arrival($quad) -min 0    [get_ports rx${quad}_data*]
}

# Host column
set_input_delay  {*}$core_arrival -max 500 [get_ports host_col_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports host_col_ready]
set host_outputs [get_ports {host_col_data* host_col_valid host_col_am}]
set_output_delay {*}$core_arrival -max 450 $host_outputs
set_output_delay {*}$core_arrival -min 0   $host_outputs

# Management stream
set management_inputs  [get_ports {mgmt_in_tdata* mgmt_in_tvalid mgmt_in_tlast mgmt_out_tready}]
set management_outputs [get_ports {mgmt_in_tready mgmt_out_tdata* mgmt_out_tvalid mgmt_out_tlast}]
set_input_delay  {*}$core_arrival -max 550 $management_inputs

# The flow repairs hold on the request inputs against PORT_HOLD_MARGIN ps
# more than their budget. The routed top kept only 4 ps of hold there at FF,
# and flat timing, whose mean arrival takes in the partitions' registers, read
# -6 ps (runs T3, F2). Sign-off and flat timing read the budget itself.
set request_inputs [get_ports {mgmt_in_tdata* mgmt_in_tvalid mgmt_in_tlast}]
set request_hold   0
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set request_hold [expr {-$::env(PORT_HOLD_MARGIN)}]
}
set_input_delay  {*}$core_arrival -min $request_hold $request_inputs
set_input_delay  {*}$core_arrival -min 0 [get_ports mgmt_out_tready]
set_output_delay {*}$core_arrival -max 550 $management_outputs
set_output_delay {*}$core_arrival -min 0   $management_outputs

# Scan ports are idle in this mode, but the partitions' views time their scan
# pins whatever scan_en holds. They get 40% of the period on the rx clocks and
# 20% on core_clk, since the core chains of quad 3 begin and end 400 um from
# the west edge. Bits 8q to 8q+5 belong to quad q's rx_clk, the rest to
# core_clk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 58} {incr bit} {
  if {$bit < 32 && $bit % 8 < 6} {
    set quad [expr {$bit / 8}]
    set_input_delay  {*}$rx_arrival($quad) -max 1024 [get_ports scan_in\[$bit\]]
    set_input_delay  {*}$rx_arrival($quad) -min 0    [get_ports scan_in\[$bit\]]
    set_output_delay {*}$rx_arrival($quad) -max 1024 [get_ports scan_out\[$bit\]]
    set_output_delay {*}$rx_arrival($quad) -min 0    [get_ports scan_out\[$bit\]]
  } else {
    lappend core_scan_inputs  scan_in\[$bit\]
    lappend core_scan_outputs scan_out\[$bit\]
  }
}
set_input_delay  {*}$core_arrival -max 200 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_arrival -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival -max 200 [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min 0   [get_ports $core_scan_outputs]

# With scan_en held at 0, as sign-off and the flat timing read this mode, no
# scan data is taken: each scan input's fanout ends at one scan flop's SI pin
# (58 ports, 58 SI endpoints, none other, in the flat B0 netlist of trial E4),
# and with scan_en at 0 every scan flop loads D, so no value at a scan input
# reaches a register in this mode. Setup from the scan inputs is false here;
# hold is kept, and shift mode times these paths at 100 MHz. The flow leaves
# scan_en free and keeps timing them at core_clk, which also closes shift. In
# trial E4 the check missed by 11.5 ps at SS in the flat B0 design, from
# scan_in[23] into quad 2, through a 313 ps hold buffer that the quad put on
# its own scan input.
if {![info exists ::env(SCAN_CONTROLS_FREE)] || !$::env(SCAN_CONTROLS_FREE)} {
  set_false_path -setup -from [get_ports scan_in*]
}

# The scan controls are static in the functional mode, where sign-off holds
# them by case analysis and shift times them at 10 ns. The tester's 40% holds
# here on every clock. Where the flow leaves them free, they take core_clk
# alone with the whole cycle, and their paths into the rx domains get the
# bound of the quads' own crossings, so that no rx edge is timed against a
# core edge a few picoseconds away.
if {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)} {
  set_input_delay {*}$core_arrival -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en test_mode}]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] \
    -to [get_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}]
  set_false_path -hold -from [get_ports {scan_en test_mode}] \
    -to [get_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}]
} else {
  set_input_delay {*}$core_arrival -max 400 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_arrival -min 0   [get_ports {scan_en test_mode}]
  foreach quad {0 1 2 3} {
    set_input_delay {*}$rx_arrival($quad) -max 1024 [get_ports {scan_en test_mode}] -add_delay
    set_input_delay {*}$rx_arrival($quad) -min 0    [get_ports {scan_en test_mode}] -add_delay
  }
}

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The reset pins get a zero delay on the clock that takes them, so that the
# flow finds no input without a delay. The bounds below replace every path
# from them.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
foreach quad {0 1 2 3} {
  set_input_delay 0 -clock rx${quad}_clk [get_ports rx${quad}_rst_n]
}

# core_rst_n is asynchronous at the pin and enters core_clk through the reset
# synchronizer, whose output also forces the ready and valid ports low.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Each rx reset is asynchronous and runs straight to its quad, whose own
# synchronizer takes it.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_quad*/rx_rst_n]
set_false_path -hold -to [get_pins u_quad*/rx_rst_n]

# The configuration channels leave core_clk registers and are taken on the
# quad's rx_clk behind its request synchronizer. This side keeps half a core
# period, and the quad bounds the other half.
set_max_delay 500 -ignore_clock_latency -to [get_pins {u_quad*/cfg_spacing* u_quad*/cfg_req}]
set_false_path -hold -to [get_pins {u_quad*/cfg_spacing* u_quad*/cfg_req}]
