# ============================================================================
# ra_engine_func.sdc  Engine partition constraints, functional mode
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clock
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan_en and test_mode low. The flow sets
# SCAN_CONTROLS_FREE to 1 so that the shift paths are repaired at the
# functional clock, which also closes the slower shift mode.
if {![info exists ::env(SCAN_CONTROLS_FREE)] || !$::env(SCAN_CONTROLS_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Environment
# ============================================================================

# The Liberty views are written with CLOCK_PORTS_UNDRIVEN set to 1, because
# the timing model would otherwise add the driver's delay to every arc.
if {![info exists ::env(CLOCK_PORTS_UNDRIVEN)] || !$::env(CLOCK_PORTS_UNDRIVEN)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk}]
}

# Data inputs take any edge that the top may deliver at a pin: the 150 ps
# budget in setup, and the libraries' fastest edge in hold, where a slower
# edge would add delay and hide a miss. The flow repairs and the views are
# written so, and the views' arcs then err safe in both checks. Sign-off
# names a driving cell in INPUT_DRIVER instead, since its constraint check
# wants one at both edges of every input, and no cell drives a pin as slowly
# as the budget.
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

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the registers, so they are
# sourced again once the clock tree is built.

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Reset, already synchronized and pipelined in the top
set_input_delay {*}$core_arrival -max 700 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0   [get_ports core_rst_n]

# Columns and status from the lane quads
set quad_inputs [get_ports {q*_col_* q*_avail* q*_overflow* q*_block_lock* q*_am_lock* q*_lane_num* q*_writing*}]
set_input_delay {*}$core_arrival -max 700 $quad_inputs
set_input_delay {*}$core_arrival -min 0   $quad_inputs

# Read advance to the lane quads
set_output_delay {*}$core_arrival -max 550 [get_ports q*_rd_adv]
set_output_delay {*}$core_arrival -min 0   [get_ports q*_rd_adv]

# Alignment hold to the lane quads
set_output_delay {*}$core_arrival -max 800 [get_ports q*_align_hold]
set_output_delay {*}$core_arrival -min 0   [get_ports q*_align_hold]

# Configuration from the top
set config_inputs [get_ports {cfg_low* cfg_high* cfg_ready realign_cmd}]
set_input_delay {*}$core_arrival -max 700 $config_inputs
set_input_delay {*}$core_arrival -min 0   $config_inputs

# Events to the top
set event_outputs [get_ports {running ev_*}]
set_output_delay {*}$core_arrival -max 800 $event_outputs
set_output_delay {*}$core_arrival -min 0   $event_outputs

# Host column
# The host's 500 ps of input delay and 450 ps of output delay count from the
# top's registers. The north strip takes 30 ps in and 50 ps out, and 15 ps
# more on each side cover 5% of the top's own core_clk latency that the
# engine's clock and the top's registers do not share.
set_input_delay  {*}$core_arrival -max 545 [get_ports host_col_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports host_col_ready]
set host_outputs [get_ports {host_col_data* host_col_valid host_col_am}]
set_output_delay {*}$core_arrival -max 515 $host_outputs
set_output_delay {*}$core_arrival -min 0   $host_outputs

# The scan controls are static in the functional mode, where sign-off holds
# them by case analysis. Where the flow leaves them free, they get the whole
# cycle instead of the tester's 40%, since shift times them at 10 ns.
if {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)} {
  set scan_control_core 0
} else {
  set scan_control_core 400
}

# Scan, at 40% of the period, which only the flow times in this mode
set_input_delay  {*}$core_arrival -max 400 [get_ports scan_in*]
set_input_delay  {*}$core_arrival -min 0   [get_ports scan_in*]
set_input_delay  {*}$core_arrival -max $scan_control_core [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {scan_en test_mode}]

set_output_delay {*}$core_arrival -max 400 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0   [get_ports scan_out*]
