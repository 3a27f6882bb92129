// ============================================================================
// system_files.f  Sources of the block-level proofs
// ============================================================================
rtl/clock_gate.sv
rtl/dunlin_ra.sv
rtl/engine_align.sv
rtl/engine_classify.sv
rtl/engine_compare.sv
rtl/engine_crossbar.sv
rtl/engine_decision.sv
rtl/engine_input.sv
rtl/engine_lane_register.sv
rtl/engine_output.sv
rtl/engine_skid.sv
rtl/engine_window.sv
rtl/lane_header_array.sv
rtl/lane_marker.sv
rtl/lane_marker_code.sv
rtl/lane_quad.sv
rtl/lane_ram.sv
rtl/lane_rx.sv
rtl/lane_shifter.sv
rtl/lane_write.sv
rtl/quad_config.sv
rtl/quad_read.sv
rtl/quad_status.sv
rtl/ra_engine.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/top_config_channel.sv
rtl/top_error_counters.sv
rtl/top_mgmt_decoder.sv
rtl/top_registers.sv
rtl/top_reset_pipeline.sv
rtl/top_saturating_counter.sv
rtl/top_status_capture.sv
models/fakeregfile_128x64.v
tests/own/icg_model.v
proofs/system_check.sv
