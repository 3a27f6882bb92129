# ==============================================================================
# pins.tcl  Lane partition pin placement
# ==============================================================================

source $::env(FLOW_DIR)/common/pin_rows.tcl

# ------------------------------------------------------------------------------
# South edge: lane inputs and clocks
# ------------------------------------------------------------------------------
# Lane i takes rx_data[66i+65:66i] and lies below memory i, west to east.
place_pin_row south M5 0.5  2.5  {rx_clk rx_rst_n}
place_pin_row south M5 3.0  48.0 [port_bits rx_data*]
place_pin_row south M5 51.0 54.0 {core_clk core_rst_n}

# ------------------------------------------------------------------------------
# West edge: test access
# ------------------------------------------------------------------------------
place_pin_row west M4 4.0 14.0 [concat {test_mode scan_en} [port_bits scan_in*] [port_bits scan_out*]]

# ------------------------------------------------------------------------------
# East edge: engine and top logic
# ------------------------------------------------------------------------------
# The column band spans the height that the engine's west pins cover at the
# top, with the read advance at the engine's mid height (y = 75 here). It
# ends below the memories (y = 90.7), which leave no row beside the east
# edge, so that every port buffer stands at its pin.
set engine [concat [port_bits col_data*] [port_bits col_class*] col_valid \
              [port_bits avail*] [port_bits overflow*] [port_bits block_lock*] \
              [port_bits am_lock*] [port_bits lane_num*] [port_bits writing*]]
set split  [expr { round([llength $engine] * 54.0 / 66.0) }]

place_pin_row east M4 20.0 74.0 [lrange $engine 0 [expr { $split - 1 }]]
place_pin_row east M4 74.0 76.0 {rd_adv align_hold}
place_pin_row east M4 76.0 88.0 [lrange $engine $split end]

# Configuration and error counts leave toward the corridor under the engine.
place_pin_row east M4 4.0 16.0 [concat [port_bits cfg_spacing*] cfg_req cfg_ack rx_up \
                                  [port_bits err_count*]]
