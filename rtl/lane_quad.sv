// ============================================================================
// lane_quad.sv  Lane partition: four lanes, deskew memories, read side
// ============================================================================

module lane_quad (
  // rx domain
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [263:0] rx_data,

  // core domain
  input  logic         core_clk,
  input  logic         core_rst_n,

  // engine
  input  logic         rd_adv,
  input  logic         align_hold,
  output logic [263:0] col_data,
  output logic [7:0]   col_class,
  output logic         col_valid,
  output logic [6:0]   avail,
  output logic [3:0]   overflow,

  // lane status
  output logic [3:0]   block_lock,
  output logic [3:0]   am_lock,
  output logic [15:0]  lane_num,
  output logic [3:0]   writing,
  output logic         rx_up,
  output logic [23:0]  err_count,

  // configuration channel
  input  logic [7:0]   cfg_spacing,
  input  logic         cfg_req,
  output logic         cfg_ack,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rx_reset_state_n;
  logic rx_reset_n;
  logic core_reset_n;

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_state_n)
  );

  // The rx registers leave and enter reset three edges after the
  // synchronizer, so rx_up has fallen in the core domain before any write or
  // error count is cleared and can be seen torn.
  logic [2:0] rx_reset_pipe_n;

  always_ff @(posedge rx_clk) begin
    rx_reset_pipe_n <= {rx_reset_pipe_n[1:0], rx_reset_state_n};
  end

  assign rx_reset_n = rx_reset_pipe_n[2];

  // core_rst_n arrives synchronized from the top's reset pipeline
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // ==========================================================================
  // rx domain
  // ==========================================================================

  logic       hold;
  logic       rx_hold;
  logic [7:0] spacing;
  logic       rx_cfg_ack;

  sync_cell u_hold_sync (
    .clk      (rx_clk),
    .async_in (hold),
    .sync_out (rx_hold)
  );

  quad_config u_config (
    .rx_clk      (rx_clk),
    .rx_reset_n  (rx_reset_n),
    .cfg_req     (cfg_req),
    .cfg_spacing (cfg_spacing),
    .spacing     (spacing),
    .ack         (rx_cfg_ack)
  );

  logic [3:0]   rx_block_lock;
  logic [3:0]   rx_am_lock;
  logic [15:0]  rx_lane_num;
  logic [3:0]   rx_writing;
  logic [31:0]  rx_wcount_gray;
  logic [23:0]  rx_error_gray;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [255:0] ram_data;
  logic [7:0]   header_data;
  logic [3:0]   marker_data;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic        write_enable;
    logic [6:0]  write_address;
    logic [65:0] write_block;
    logic        write_marker;

    lane_rx u_rx (
      .rx_clk        (rx_clk),
      .rx_reset_n    (rx_reset_n),
      .rx_word       (rx_data[66*i +: 66]),
      .spacing       (spacing),
      .hold          (rx_hold),
      .block_lock    (rx_block_lock[i]),
      .am_lock       (rx_am_lock[i]),
      .lane_num      (rx_lane_num[4*i +: 4]),
      .writing       (rx_writing[i]),
      .wcount_gray   (rx_wcount_gray[8*i +: 8]),
      .error_gray    (rx_error_gray[6*i +: 6]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_block   (write_block),
      .write_marker  (write_marker)
    );

    lane_ram u_ram (
      .write_clk     (rx_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_block[65:2]),
      .read_clk      (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (ram_data[64*i +: 64])
    );

    lane_header_array u_headers (
      .write_clk     (rx_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_block[1:0]),
      .write_marker  (write_marker),
      .test_mode     (test_mode),
      .read_address  (read_address),
      .read_data     (header_data[2*i +: 2]),
      .read_marker   (marker_data[i])
    );
  end

  // ==========================================================================
  // core domain
  // ==========================================================================

  logic [31:0] wcount;

  quad_status u_status (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .rx_reset_state_n (rx_reset_state_n),
    .rx_block_lock    (rx_block_lock),
    .rx_am_lock       (rx_am_lock),
    .rx_lane_num      (rx_lane_num),
    .rx_writing       (rx_writing),
    .rx_wcount_gray   (rx_wcount_gray),
    .rx_error_gray    (rx_error_gray),
    .rx_cfg_ack       (rx_cfg_ack),
    .rx_up            (rx_up),
    .block_lock       (block_lock),
    .am_lock          (am_lock),
    .lane_num         (lane_num),
    .writing          (writing),
    .wcount           (wcount),
    .err_count        (err_count),
    .cfg_ack          (cfg_ack)
  );

  quad_read u_read (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .rd_adv       (rd_adv),
    .align_hold   (align_hold),
    .hold         (hold),
    .col_data     (col_data),
    .col_class    (col_class),
    .col_valid    (col_valid),
    .avail        (avail),
    .overflow     (overflow),
    .wcount       (wcount),
    .writing      (writing),
    .read_enable  (read_enable),
    .read_address (read_address),
    .ram_data     (ram_data),
    .header_data  (header_data),
    .marker_data  (marker_data)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  // Scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = '0;

endmodule
