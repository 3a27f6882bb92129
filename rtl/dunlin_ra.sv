// ============================================================================
// dunlin_ra.sv  Receive rate adaptation, top level
// ============================================================================

module dunlin_ra (
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,

  // lane quads
  input  logic          rx0_clk,
  input  logic          rx0_rst_n,
  input  logic [263:0]  rx0_data,
  input  logic          rx1_clk,
  input  logic          rx1_rst_n,
  input  logic [263:0]  rx1_data,
  input  logic          rx2_clk,
  input  logic          rx2_rst_n,
  input  logic [263:0]  rx2_data,
  input  logic          rx3_clk,
  input  logic          rx3_rst_n,
  input  logic [263:0]  rx3_data,

  // host column
  output logic [1055:0] host_col_data,
  output logic          host_col_valid,
  output logic          host_col_am,
  input  logic          host_col_ready,

  // management in
  input  logic [31:0]   mgmt_in_tdata,
  input  logic          mgmt_in_tvalid,
  input  logic          mgmt_in_tlast,
  output logic          mgmt_in_tready,

  // management out
  output logic [31:0]   mgmt_out_tdata,
  output logic          mgmt_out_tvalid,
  output logic          mgmt_out_tlast,
  input  logic          mgmt_out_tready,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [57:0]   scan_in,
  output logic [57:0]   scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic       core_reset_sync_n;
  logic       engine_rst_n;
  logic [3:0] quad_rst_n;
  logic       logic_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_sync_n)
  );

  top_reset_pipeline u_reset_pipeline (
    .core_clk     (core_clk),
    .reset_sync_n (core_reset_sync_n),
    .engine_rst_n (engine_rst_n),
    .quad_rst_n   (quad_rst_n),
    .logic_rst_n  (logic_rst_n)
  );

  // ==========================================================================
  // Lane quads
  // ==========================================================================

  logic [263:0] quad_col_data   [4];
  logic [7:0]   quad_col_class  [4];
  logic [3:0]   quad_col_valid;
  logic [6:0]   quad_avail      [4];
  logic [3:0]   quad_overflow   [4];
  logic [3:0]   quad_rd_adv;
  logic [3:0]   quad_align_hold;
  logic [15:0]  block_lock_raw;
  logic [15:0]  am_lock_raw;
  logic [63:0]  lane_num_raw;
  logic [15:0]  writing_raw;
  logic [3:0]   rx_up_raw;
  logic [95:0]  err_count_raw;
  logic [7:0]   cfg_spacing     [4];
  logic [3:0]   cfg_req;
  logic [3:0]   cfg_ack_raw;

  lane_quad u_quad0 (
    .rx_clk      (rx0_clk),
    .rx_rst_n    (rx0_rst_n),
    .rx_data     (rx0_data),
    .core_clk    (core_clk),
    .core_rst_n  (quad_rst_n[0]),
    .rd_adv      (quad_rd_adv[0]),
    .align_hold  (quad_align_hold[0]),
    .col_data    (quad_col_data[0]),
    .col_class   (quad_col_class[0]),
    .col_valid   (quad_col_valid[0]),
    .avail       (quad_avail[0]),
    .overflow    (quad_overflow[0]),
    .block_lock  (block_lock_raw[3:0]),
    .am_lock     (am_lock_raw[3:0]),
    .lane_num    (lane_num_raw[15:0]),
    .writing     (writing_raw[3:0]),
    .rx_up       (rx_up_raw[0]),
    .err_count   (err_count_raw[23:0]),
    .cfg_spacing (cfg_spacing[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_ack     (cfg_ack_raw[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  lane_quad u_quad1 (
    .rx_clk      (rx1_clk),
    .rx_rst_n    (rx1_rst_n),
    .rx_data     (rx1_data),
    .core_clk    (core_clk),
    .core_rst_n  (quad_rst_n[1]),
    .rd_adv      (quad_rd_adv[1]),
    .align_hold  (quad_align_hold[1]),
    .col_data    (quad_col_data[1]),
    .col_class   (quad_col_class[1]),
    .col_valid   (quad_col_valid[1]),
    .avail       (quad_avail[1]),
    .overflow    (quad_overflow[1]),
    .block_lock  (block_lock_raw[7:4]),
    .am_lock     (am_lock_raw[7:4]),
    .lane_num    (lane_num_raw[31:16]),
    .writing     (writing_raw[7:4]),
    .rx_up       (rx_up_raw[1]),
    .err_count   (err_count_raw[47:24]),
    .cfg_spacing (cfg_spacing[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_ack     (cfg_ack_raw[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  lane_quad u_quad2 (
    .rx_clk      (rx2_clk),
    .rx_rst_n    (rx2_rst_n),
    .rx_data     (rx2_data),
    .core_clk    (core_clk),
    .core_rst_n  (quad_rst_n[2]),
    .rd_adv      (quad_rd_adv[2]),
    .align_hold  (quad_align_hold[2]),
    .col_data    (quad_col_data[2]),
    .col_class   (quad_col_class[2]),
    .col_valid   (quad_col_valid[2]),
    .avail       (quad_avail[2]),
    .overflow    (quad_overflow[2]),
    .block_lock  (block_lock_raw[11:8]),
    .am_lock     (am_lock_raw[11:8]),
    .lane_num    (lane_num_raw[47:32]),
    .writing     (writing_raw[11:8]),
    .rx_up       (rx_up_raw[2]),
    .err_count   (err_count_raw[71:48]),
    .cfg_spacing (cfg_spacing[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_ack     (cfg_ack_raw[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  lane_quad u_quad3 (
    .rx_clk      (rx3_clk),
    .rx_rst_n    (rx3_rst_n),
    .rx_data     (rx3_data),
    .core_clk    (core_clk),
    .core_rst_n  (quad_rst_n[3]),
    .rd_adv      (quad_rd_adv[3]),
    .align_hold  (quad_align_hold[3]),
    .col_data    (quad_col_data[3]),
    .col_class   (quad_col_class[3]),
    .col_valid   (quad_col_valid[3]),
    .avail       (quad_avail[3]),
    .overflow    (quad_overflow[3]),
    .block_lock  (block_lock_raw[15:12]),
    .am_lock     (am_lock_raw[15:12]),
    .lane_num    (lane_num_raw[63:48]),
    .writing     (writing_raw[15:12]),
    .rx_up       (rx_up_raw[3]),
    .err_count   (err_count_raw[95:72]),
    .cfg_spacing (cfg_spacing[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_ack     (cfg_ack_raw[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic [7:0]  cfg_low;
  logic [7:0]  cfg_high;
  logic        cfg_ready;
  logic        realign_cmd;
  logic        running_raw;
  logic        ev_insert_raw;
  logic        ev_delete_raw;
  logic        ev_realign_raw;
  logic [15:0] ev_overflow_raw;
  logic        engine_host_col_valid;

  ra_engine u_engine (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n),
    .q0_col_data    (quad_col_data[0]),
    .q0_col_class   (quad_col_class[0]),
    .q0_col_valid   (quad_col_valid[0]),
    .q0_avail       (quad_avail[0]),
    .q0_overflow    (quad_overflow[0]),
    .q0_block_lock  (block_lock_raw[3:0]),
    .q0_am_lock     (am_lock_raw[3:0]),
    .q0_lane_num    (lane_num_raw[15:0]),
    .q0_writing     (writing_raw[3:0]),
    .q0_rd_adv      (quad_rd_adv[0]),
    .q0_align_hold  (quad_align_hold[0]),
    .q1_col_data    (quad_col_data[1]),
    .q1_col_class   (quad_col_class[1]),
    .q1_col_valid   (quad_col_valid[1]),
    .q1_avail       (quad_avail[1]),
    .q1_overflow    (quad_overflow[1]),
    .q1_block_lock  (block_lock_raw[7:4]),
    .q1_am_lock     (am_lock_raw[7:4]),
    .q1_lane_num    (lane_num_raw[31:16]),
    .q1_writing     (writing_raw[7:4]),
    .q1_rd_adv      (quad_rd_adv[1]),
    .q1_align_hold  (quad_align_hold[1]),
    .q2_col_data    (quad_col_data[2]),
    .q2_col_class   (quad_col_class[2]),
    .q2_col_valid   (quad_col_valid[2]),
    .q2_avail       (quad_avail[2]),
    .q2_overflow    (quad_overflow[2]),
    .q2_block_lock  (block_lock_raw[11:8]),
    .q2_am_lock     (am_lock_raw[11:8]),
    .q2_lane_num    (lane_num_raw[47:32]),
    .q2_writing     (writing_raw[11:8]),
    .q2_rd_adv      (quad_rd_adv[2]),
    .q2_align_hold  (quad_align_hold[2]),
    .q3_col_data    (quad_col_data[3]),
    .q3_col_class   (quad_col_class[3]),
    .q3_col_valid   (quad_col_valid[3]),
    .q3_avail       (quad_avail[3]),
    .q3_overflow    (quad_overflow[3]),
    .q3_block_lock  (block_lock_raw[15:12]),
    .q3_am_lock     (am_lock_raw[15:12]),
    .q3_lane_num    (lane_num_raw[63:48]),
    .q3_writing     (writing_raw[15:12]),
    .q3_rd_adv      (quad_rd_adv[3]),
    .q3_align_hold  (quad_align_hold[3]),
    .cfg_low        (cfg_low),
    .cfg_high       (cfg_high),
    .cfg_ready      (cfg_ready),
    .realign_cmd    (realign_cmd),
    .running        (running_raw),
    .ev_insert      (ev_insert_raw),
    .ev_delete      (ev_delete_raw),
    .ev_realign     (ev_realign_raw),
    .ev_overflow    (ev_overflow_raw),
    .host_col_data  (host_col_data),
    .host_col_valid (engine_host_col_valid),
    .host_col_am    (host_col_am),
    .host_col_ready (host_col_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:32]),
    .scan_out       (scan_out[55:32])
  );

  // The synchronizer's output drops as soon as core_rst_n asserts, ahead of
  // the pipelined resets, so no port transfers while the core is in reset.
  assign host_col_valid = engine_host_col_valid && core_reset_sync_n;

  // ==========================================================================
  // Status capture
  // ==========================================================================

  logic [15:0] block_lock;
  logic [15:0] am_lock;
  logic [63:0] lane_num;
  logic [15:0] writing;
  logic [3:0]  rx_up;
  logic [3:0]  rx_up_rise;
  logic [95:0] err_count;
  logic [3:0]  cfg_ack;
  logic        running;
  logic        ev_insert;
  logic        ev_delete;
  logic        ev_realign;
  logic [15:0] ev_overflow;

  top_status_capture u_status_capture (
    .core_clk       (core_clk),
    .block_lock_in  (block_lock_raw),
    .am_lock_in     (am_lock_raw),
    .lane_num_in    (lane_num_raw),
    .writing_in     (writing_raw),
    .rx_up_in       (rx_up_raw),
    .err_count_in   (err_count_raw),
    .cfg_ack_in     (cfg_ack_raw),
    .running_in     (running_raw),
    .ev_insert_in   (ev_insert_raw),
    .ev_delete_in   (ev_delete_raw),
    .ev_realign_in  (ev_realign_raw),
    .ev_overflow_in (ev_overflow_raw),
    .block_lock     (block_lock),
    .am_lock        (am_lock),
    .lane_num       (lane_num),
    .writing        (writing),
    .rx_up          (rx_up),
    .rx_up_rise     (rx_up_rise),
    .err_count      (err_count),
    .cfg_ack        (cfg_ack),
    .running        (running),
    .ev_insert      (ev_insert),
    .ev_delete      (ev_delete),
    .ev_realign     (ev_realign),
    .ev_overflow    (ev_overflow)
  );

  // ==========================================================================
  // Management decoder and registers
  // ==========================================================================

  logic         access_valid;
  logic         access_write;
  logic [15:0]  access_address;
  logic [15:0]  access_data;
  logic [1:0]   access_status;
  logic [31:0]  access_read_data;
  logic [7:0]   spacing;
  logic         spacing_write;
  logic [3:0]   cfg_pending;
  logic [3:0]   cfg_busy;
  logic [255:0] error_count;
  logic [15:0]  error_clear;

  top_mgmt_decoder u_mgmt_decoder (
    .core_clk         (core_clk),
    .rst_n            (logic_rst_n),
    .port_enable      (core_reset_sync_n),
    .in_tdata         (mgmt_in_tdata),
    .in_tvalid        (mgmt_in_tvalid),
    .in_tlast         (mgmt_in_tlast),
    .in_tready        (mgmt_in_tready),
    .out_tdata        (mgmt_out_tdata),
    .out_tvalid       (mgmt_out_tvalid),
    .out_tlast        (mgmt_out_tlast),
    .out_tready       (mgmt_out_tready),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data)
  );

  top_registers u_registers (
    .core_clk         (core_clk),
    .rst_n            (logic_rst_n),
    .test_mode        (test_mode),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .block_lock       (block_lock),
    .am_lock          (am_lock),
    .lane_num         (lane_num),
    .writing          (writing),
    .rx_up            (rx_up),
    .rx_up_rise       (rx_up_rise),
    .running          (running),
    .ev_insert        (ev_insert),
    .ev_delete        (ev_delete),
    .ev_realign       (ev_realign),
    .ev_overflow      (ev_overflow),
    .cfg_pending      (cfg_pending),
    .cfg_busy         (cfg_busy),
    .spacing          (spacing),
    .spacing_write    (spacing_write),
    .error_count      (error_count),
    .error_clear      (error_clear),
    .cfg_low          (cfg_low),
    .cfg_high         (cfg_high),
    .cfg_ready        (cfg_ready),
    .realign_cmd      (realign_cmd)
  );

  // ==========================================================================
  // Error counters
  // ==========================================================================

  top_error_counters u_error_counters (
    .core_clk       (core_clk),
    .rst_n          (logic_rst_n),
    .test_mode      (test_mode),
    .rx_up          (rx_up),
    .rx_up_rise     (rx_up_rise),
    .err_count      (err_count),
    .overflow_event (ev_overflow),
    .clear          (error_clear),
    .count          (error_count)
  );

  // ==========================================================================
  // Configuration channels
  // ==========================================================================

  for (genvar quad = 0; quad < 4; quad++) begin : g_config_channel
    top_config_channel u_config_channel (
      .core_clk      (core_clk),
      .rst_n         (logic_rst_n),
      .spacing       (spacing),
      .spacing_write (spacing_write),
      .rx_up_rise    (rx_up_rise[quad]),
      .cfg_ack       (cfg_ack[quad]),
      .cfg_spacing   (cfg_spacing[quad]),
      .cfg_req       (cfg_req[quad]),
      .pending       (cfg_pending[quad]),
      .busy          (cfg_busy[quad])
    );
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Bits 56 and 57 carry the top logic's own chains, which scan insertion
  // adds after synthesis.
  assign scan_out[57:56] = 2'b00;

endmodule
