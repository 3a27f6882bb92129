// ============================================================================
// system_cuts.f  Modules cut to free signals in every block proof
// ============================================================================
--blackboxed-module lane_rx
--blackboxed-module lane_ram
--blackboxed-module lane_header_array
--blackboxed-module quad_config
--blackboxed-module engine_input
--blackboxed-module engine_skid
--blackboxed-module engine_window
--blackboxed-module engine_output
--blackboxed-module engine_crossbar
--blackboxed-module top_mgmt_decoder
--blackboxed-module top_registers
--blackboxed-module top_error_counters
--blackboxed-module top_config_channel
--blackboxed-module top_status_capture
