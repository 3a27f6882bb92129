# ============================================================================
# lane_quad_shift.sdc  Lane partition constraints, scan shift mode
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

# The tester runs both clocks from one 100 MHz source, so paths between them
# are timed as ordinary paths.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk   -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk rx_clk}]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan_en and test_mode high, so every clock gate is open,
# the reset synchronizer is bypassed and the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk rx_clk}]

# Data inputs take any edge that the top may deliver at a pin, or sign-off's
# driving cell, as in the functional mode
set data_inputs [all_inputs -no_clocks]
if {[info exists ::env(INPUT_DRIVER)]} {
  set_driving_cell -lib_cell $::env(INPUT_DRIVER) -pin Y $data_inputs
} else {
  set_input_transition -max 150 $data_inputs
  set_input_transition -min 5   $data_inputs
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, which is read at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port budgets
# ============================================================================
# The tester drives and samples every port at 40% of the shift period.

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set rx_arrival   [at_mean_arrival rx_clk]

# rx domain
set rx_inputs  [get_ports {rx_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set rx_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$rx_arrival -max 4000 $rx_inputs
set_input_delay  {*}$rx_arrival -min 0    $rx_inputs
set_output_delay {*}$rx_arrival -max 4000 $rx_outputs
set_output_delay {*}$rx_arrival -min 0    $rx_outputs

# core domain
set core_inputs  [get_ports {core_rst_n rd_adv align_hold scan_en test_mode scan_in[6] scan_in[7]}]
set core_outputs [get_ports {col_* avail* overflow* block_lock* am_lock* lane_num* writing* rx_up err_count* cfg_ack scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# ============================================================================
# Crossings
# ============================================================================

# Each chain holds the registers of one clock, so no shift path runs between
# rx_clk and core_clk. The paths that remain between them end at the
# functional D inputs of the crossing registers (synchronizer first stages and
# registers that take held data behind a synchronized flag), which scan_en
# deselects in this mode. They keep the functional mode's bound of one core
# period by clock pair. Their hold check has no meaning here, and read flat at
# the top the rx clocks reach the quads some 400 ps before core_clk does.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rx_rst_n is asynchronous at the pin and still clears the reset
# synchronizer while its output is bypassed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# cfg_spacing and cfg_req are taken on rx_clk behind the request synchronizer,
# as in the functional mode, and get the same bound in place of a tester
# budget.
set_input_delay 0 -clock rx_clk [get_ports {cfg_spacing* cfg_req}]
set_max_delay 500 -ignore_clock_latency -from [get_ports {cfg_spacing* cfg_req}]
set_false_path -hold -from [get_ports {cfg_spacing* cfg_req}]
