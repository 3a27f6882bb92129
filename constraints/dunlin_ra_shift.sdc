# ============================================================================
# dunlin_ra_shift.sdc  Top-level constraints, scan shift mode
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

# The tester runs every clock from one 100 MHz source, so paths between them
# are timed as ordinary paths.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx0_clk  -period 10000 [get_ports rx0_clk]
create_clock -name rx1_clk  -period 10000 [get_ports rx1_clk]
create_clock -name rx2_clk  -period 10000 [get_ports rx2_clk]
create_clock -name rx3_clk  -period 10000 [get_ports rx3_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks rx*_clk]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan_en and test_mode high, so every clock gate is open,
# the reset synchronizers are bypassed and the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds core_rst_n released while the chains shift. With the
# synchronizer bypassed it would otherwise reach the valid and ready outputs
# through logic alone, under a reset bound shorter than the tester's budgets.
set_case_analysis 1 [get_ports core_rst_n]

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
# The tester drives and samples every port at 40% of the shift period.

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# As in the functional mode, rx budgets count from the rx clock at the quad's
# pin, since the top holds no rx register.
foreach quad {0 1 2 3} {
  set rx_arrival($quad) [at_mean_arrival rx${quad}_clk]
  if {[info exists ::clock_tree_built] && $::clock_tree_built
      && [llength $rx_arrival($quad)] == 2} {
    lappend rx_arrival($quad) -reference_pin [get_pins u_quad${quad}/rx_clk]
  }
}

# Lane quads
foreach quad {0 1 2 3} {
  set_input_delay {*}$rx_arrival($quad) -max 4000 [get_ports rx${quad}_data*]
  set_input_delay {*}$rx_arrival($quad) -min 0    [get_ports rx${quad}_data*]
}

# Scan chains, bits 8q to 8q+5 on quad q's rx_clk and the rest on core_clk
set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 58} {incr bit} {
  if {$bit < 32 && $bit % 8 < 6} {
    set quad [expr {$bit / 8}]
    set_input_delay  {*}$rx_arrival($quad) -max 4000 [get_ports scan_in\[$bit\]]
    set_input_delay  {*}$rx_arrival($quad) -min 0    [get_ports scan_in\[$bit\]]
    set_output_delay {*}$rx_arrival($quad) -max 4000 [get_ports scan_out\[$bit\]]
    set_output_delay {*}$rx_arrival($quad) -min 0    [get_ports scan_out\[$bit\]]
  } else {
    lappend core_scan_inputs  scan_in\[$bit\]
    lappend core_scan_outputs scan_out\[$bit\]
  }
}

# core domain
set core_inputs  [get_ports [list core_rst_n host_col_ready mgmt_in_tdata* mgmt_in_tvalid mgmt_in_tlast mgmt_out_tready scan_en test_mode {*}$core_scan_inputs]]
set core_outputs [get_ports [list host_col_data* host_col_valid host_col_am mgmt_in_tready mgmt_out_tdata* mgmt_out_tvalid mgmt_out_tlast {*}$core_scan_outputs]]
set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Each rx reset is asynchronous and runs straight to its quad, whose own
# synchronizer takes it.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_quad*/rx_rst_n]
set_false_path -hold -to [get_pins u_quad*/rx_rst_n]
