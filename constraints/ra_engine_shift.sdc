# ============================================================================
# ra_engine_shift.sdc  Engine partition constraints, scan shift mode
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clock
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan_en and test_mode high, so every clock gate is open
# and the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk}]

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

# ============================================================================
# Port budgets
# ============================================================================
# The tester drives and samples every port at 40% of the shift period.

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

set timed_inputs [all_inputs -no_clocks]
set_input_delay  {*}$core_arrival -max 4000 $timed_inputs
set_input_delay  {*}$core_arrival -min 0    $timed_inputs
set_output_delay {*}$core_arrival -max 4000 [all_outputs]
set_output_delay {*}$core_arrival -min 0    [all_outputs]
