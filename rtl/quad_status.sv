// ============================================================================
// quad_status.sv  Lane status and count crossings into core_clk
// ============================================================================

module quad_status (
  input  logic        core_clk,
  input  logic        core_reset_n,

  // rx domain sources
  input  logic        rx_reset_state_n,
  input  logic [3:0]  rx_block_lock,
  input  logic [3:0]  rx_am_lock,
  input  logic [15:0] rx_lane_num,
  input  logic [3:0]  rx_writing,
  input  logic [31:0] rx_wcount_gray,
  input  logic [23:0] rx_error_gray,
  input  logic        rx_cfg_ack,

  // core domain
  output logic        rx_up,
  output logic [3:0]  block_lock,
  output logic [3:0]  am_lock,
  output logic [15:0] lane_num,
  output logic [3:0]  writing,
  output logic [31:0] wcount,
  output logic [23:0] err_count,
  output logic        cfg_ack
);

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int b = 6; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic [3:0]  block_lock_sync;
  logic [3:0]  am_lock_sync;
  logic [3:0]  writing_sync;
  logic [31:0] wcount_sync;
  logic [23:0] error_sync;

  // rx_up follows the reset synchronizer output, which asserts without
  // rx_clk, so rx_up falls within three core cycles of the reset pin.
  sync_cell u_rx_up_sync (
    .clk      (core_clk),
    .async_in (rx_reset_state_n),
    .sync_out (rx_up)
  );

  sync_cell #(.WIDTH(4)) u_block_lock_sync (
    .clk      (core_clk),
    .async_in (rx_block_lock),
    .sync_out (block_lock_sync)
  );

  sync_cell #(.WIDTH(4)) u_am_lock_sync (
    .clk      (core_clk),
    .async_in (rx_am_lock),
    .sync_out (am_lock_sync)
  );

  sync_cell #(.WIDTH(4)) u_writing_sync (
    .clk      (core_clk),
    .async_in (rx_writing),
    .sync_out (writing_sync)
  );

  sync_cell #(.WIDTH(32)) u_wcount_sync (
    .clk      (core_clk),
    .async_in (rx_wcount_gray),
    .sync_out (wcount_sync)
  );

  sync_cell #(.WIDTH(24)) u_error_sync (
    .clk      (core_clk),
    .async_in (rx_error_gray),
    .sync_out (error_sync)
  );

  sync_cell u_cfg_ack_sync (
    .clk      (core_clk),
    .async_in (rx_cfg_ack),
    .sync_out (cfg_ack)
  );

  // ==========================================================================
  // Status registers
  // ==========================================================================

  logic [3:0] am_lock_previous;
  logic [3:0] lane_num_load;

  // rx_up falls before the rx registers take the rx reset, which clears the
  // lane numbers, so a load while rx_up is 1 samples a stable value.
  assign lane_num_load = am_lock_sync & am_lock_previous & {4{rx_up}};

  // Flags from a quad in reset are forced low, because its rx registers keep
  // their last values while rx_clk is stopped.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      block_lock       <= '0;
      am_lock_previous <= '0;
      am_lock          <= '0;
      writing          <= '0;
    end else begin
      block_lock       <= block_lock_sync & {4{rx_up}};
      am_lock_previous <= am_lock_sync;
      am_lock          <= lane_num_load;
      writing          <= writing_sync & {4{rx_up}};
    end
  end

  // Lane numbers, qualified by rx_up and a stable synchronized am_lock. An rx
  // reset that ends a lock clears the lane's number as rx_up falls, while
  // am_lock still holds the lock.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!core_reset_n) begin
        lane_num[4*i +: 4] <= '0;
      end else if (!rx_up && am_lock[i]) begin
        lane_num[4*i +: 4] <= '0;
      end else if (lane_num_load[i]) begin
        lane_num[4*i +: 4] <= rx_lane_num[4*i +: 4];
      end
    end
  end

  // ==========================================================================
  // Gray decode
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      wcount[8*i +: 8] <= gray_to_binary(wcount_sync[8*i +: 8]);
    end
  end

  // The running counts are not cleared by a core reset, since the rx side
  // keeps counting. A cleared copy would jump back to the running count when
  // the reset ends, and the top would add the jump as new errors.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      err_count[6*i +: 6] <= 6'(gray_to_binary({2'b00, error_sync[6*i +: 6]}));
    end
  end

endmodule
