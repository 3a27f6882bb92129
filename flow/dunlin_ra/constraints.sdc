# ==============================================================================
# constraints.sdc  Flow constraints, rx ports counted at the quads' pins
# ==============================================================================

source $::env(TOP_SDC_FILE)

# The top has no rx register, so the project constraints count the rx ports
# from the ideal rx clock at the west pins. Each rx clock then reaches its
# quad hundreds of ps late, and hold repair would pad every lane input by as
# much. Here the rx ports count from the rx clock at their quad's pin, which
# the lane data travels with, until the project constraints do the same.
foreach quad {0 1 2 3} {
  set rx_pin      [get_pins u_quad${quad}/rx_clk]
  set scan_inputs  {}
  set scan_outputs {}
  for {set bit [expr { 8 * $quad }]} {$bit < 8 * $quad + 6} {incr bit} {
    lappend scan_inputs  scan_in\[$bit\]
    lappend scan_outputs scan_out\[$bit\]
  }
  set_input_delay  -clock rx${quad}_clk -reference_pin $rx_pin -max 1000 [get_ports rx${quad}_data*]
  set_input_delay  -clock rx${quad}_clk -reference_pin $rx_pin -min 0    [get_ports rx${quad}_data*]
  set_input_delay  -clock rx${quad}_clk -reference_pin $rx_pin -max 1024 [get_ports $scan_inputs]
  set_input_delay  -clock rx${quad}_clk -reference_pin $rx_pin -min 0    [get_ports $scan_inputs]
  set_output_delay -clock rx${quad}_clk -reference_pin $rx_pin -max 1024 [get_ports $scan_outputs]
  set_output_delay -clock rx${quad}_clk -reference_pin $rx_pin -min 0    [get_ports $scan_outputs]
}
