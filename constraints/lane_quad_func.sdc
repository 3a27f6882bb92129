# ============================================================================
# lane_quad_func.sdc  Lane partition constraints, functional mode
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk   -period 2560 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk rx_clk}]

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

# The Liberty views are written with CLOCK_PORTS_UNDRIVEN set to 1, because
# the timing model would otherwise add the driver's delay to every arc.
if {![info exists ::env(CLOCK_PORTS_UNDRIVEN)] || !$::env(CLOCK_PORTS_UNDRIVEN)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk rx_clk}]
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

# The register file has a typical view only, which is read at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the registers, so they are
# sourced again once the clock tree is built.

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set rx_arrival   [at_mean_arrival rx_clk]

# Lane words from the PMA, 1.0 ns at the top port plus 100 ps for the top's
# port buffer and the wire to the quad's south edge. They count from rx_clk at
# this pin, not from the registers, because the top sees this quad only
# through its view and times the words against the clock at the quad's pin.
# Hold is then met inside the quad, behind the tree's insertion delay. -max
# adds 150 ps, the tree's mean insertion at SS rounded up, so that setup is no
# looser than it is against the registers.
set_input_delay -clock rx_clk -max 1250 [get_ports rx_data*]
set_input_delay -clock rx_clk -min 0    [get_ports rx_data*]

# Core reset, already synchronized and pipelined in the top
set_input_delay {*}$core_arrival -max 700 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0   [get_ports core_rst_n]

# Read advance and alignment hold from the engine
set_input_delay {*}$core_arrival -max 800 [get_ports {rd_adv align_hold}]
set_input_delay {*}$core_arrival -min 0   [get_ports {rd_adv align_hold}]

# Columns and status to the engine
set engine_outputs [get_ports {col_* avail* overflow* block_lock* am_lock* lane_num* writing*}]
set_output_delay {*}$core_arrival -max 800 $engine_outputs
set_output_delay {*}$core_arrival -min 0   $engine_outputs

# Status and configuration acknowledge to the top
set top_outputs [get_ports {rx_up err_count* cfg_ack}]
set_output_delay {*}$core_arrival -max 800 $top_outputs
set_output_delay {*}$core_arrival -min 0   $top_outputs

# Scan, at 40% of each chain's period, which only the flow times in this mode
set rx_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set rx_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set core_scan_inputs  [get_ports {scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay  {*}$rx_arrival   -max 1024 $rx_scan_inputs
set_input_delay  {*}$rx_arrival   -min 0    $rx_scan_inputs
set_input_delay  {*}$core_arrival -max 400  $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0    $core_scan_inputs
set_output_delay {*}$rx_arrival   -max 1024 $rx_scan_outputs
set_output_delay {*}$rx_arrival   -min 0    $rx_scan_outputs
set_output_delay {*}$core_arrival -max 400  $core_scan_outputs
set_output_delay {*}$core_arrival -min 0    $core_scan_outputs

# The scan controls are static in the functional mode, where sign-off holds
# them by case analysis. Where the flow leaves them free, they get the whole
# cycle instead of the tester's 40%, since shift times them at 10 ns.
if {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)} {
  set scan_control_core 0
  set scan_control_rx   0
} else {
  set scan_control_core 400
  set scan_control_rx   1024
}

# scan_en and test_mode reach both domains
set_input_delay {*}$core_arrival -max $scan_control_core [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -min 0    [get_ports {scan_en test_mode}]
set_input_delay {*}$rx_arrival   -max $scan_control_rx [get_ports {scan_en test_mode}] -add_delay
set_input_delay {*}$rx_arrival   -min 0    [get_ports {scan_en test_mode}] -add_delay


# ============================================================================
# Crossings
# ============================================================================

# Every path between rx_clk and core_clk ends at a sync_cell first stage, or
# at a register that takes held data only after a synchronized flag or count
# has passed it (lane numbers, header array reads). One core period keeps the
# bits of each Gray count together, and a hold check between asynchronous
# clocks means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The asynchronous inputs get a zero delay on the clock that takes them, so
# that the flow finds no input without a delay. The bounds below replace
# every path from them.
set_input_delay 0 -clock rx_clk [get_ports {cfg_spacing* cfg_req rx_rst_n}]

# cfg_spacing and cfg_req leave core_clk registers in the top and are taken
# on rx_clk behind the request synchronizer. Half a core period is left to
# this side, and the top bounds its own half up to the pins.
set_max_delay 500 -ignore_clock_latency -from [get_ports {cfg_spacing* cfg_req}]
set_false_path -hold -from [get_ports {cfg_spacing* cfg_req}]

# rx_rst_n is asynchronous at the pin and enters the rx_clk domain through
# the reset synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
